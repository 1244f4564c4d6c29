# Port budgets count from the mean clock arrival, so they move with the tree.
# The constraints are read again once the tree is built, then timing is
# repaired against them.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
if { [info exists ::env(BLOCK_SDC_FLOW)] } {
  source $::env(BLOCK_SDC_FLOW)
} else {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_FLOW)/hold_repair.tcl
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
