#==============================================================================
# synth.tcl : gatesyn synthesis of onagadori_dsp
#==============================================================================
# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS
#
# A derivative sets SYNTH_TOP (its top), SYNTH_TECH_LEF (the updated kit's
# technology LEF) and SYNTH_DONT_USE (a file of the updated kit's banned
# cells, one a line); the block sets none of them.

lassign $argv file_list sdc_file out_dir threads
set top onagadori_dsp
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}
file mkdir $out_dir

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------
# Cell views and technology from the flow platform, as layout and sign-off
# read them; SRAM views from the kit
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   slow_1p08V_125C
set srams  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Standard cells first, since the first Liberty sets the units
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}

set tech_lef $platform/lef/sg13g2_tech.lef
if {[info exists ::env(SYNTH_TECH_LEF)]} {
    set tech_lef $::env(SYNTH_TECH_LEF)
}
read_lef -tech $tech_lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Clock gates stay as instantiated and scan twins are placed later, so
# synthesis maps onto plain reset flops only. A derivative adds the updated
# kit's banned cells, in the same one list.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    set handle [open $::env(SYNTH_DONT_USE)]
    set banned [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] ""]
    close $handle
    if {![llength $banned]} {
        error "synth.tcl: $::env(SYNTH_DONT_USE) names no cell"
    }
    lappend dont_use {*}$banned
}
set_dont_use $dont_use

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------
set_thread_count $threads

# Registers keep their names and polarity for the register-by-register proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# One tie cell per constant output, so that scan stitching can drop it
set_tie_cells -per_port

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------
set list_dir [file dirname [file normalize $file_list]]
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file exists $line]} {
        lappend sources $line
    } elseif {[file exists $list_dir/$line]} {
        lappend sources $list_dir/$line
    } else {
        error "synth.tcl: source $line of $file_list not found"
    }
}
close $handle

read_rtl -top $top {*}$sources
link_design $top

# Clock gates stay, including any that is held open
set gates [get_cells -hierarchical -quiet *u_gate]
if {[llength $gates]} {
    set_dont_touch $gates
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_design_area            > $out_dir/area.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_estimate               > $out_dir/estimate.rpt

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
