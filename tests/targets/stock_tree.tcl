#==============================================================================
# stock_tree.tcl : placed design with a stock clock tree
#==============================================================================
# The stock tree balances the SRAM clock pins with the registers, so it
# lacks the early SRAM clock. STOCK_TREE_DB names the output.

set ::flow_input $::env(FLOW_DIR)/5_place.odb
source flow/setup.tcl

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8}
detailed_placement

write_db $::env(STOCK_TREE_DB)
