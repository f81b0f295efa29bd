#==============================================================================
# cts_options.tcl : tree builder settings of laypnr
#==============================================================================
# laypnr spends skew on data paths unless -max_skew bounds it. The port
# registers must stay near the mean clock, so the whole tree is held to
# 0.2 ns.
lappend cts_options -max_skew 0.2
