source $::env(PROJECT_FLOW)/hold_repair.tcl
source $::env(TOP_FLOW)/clock_hold.tcl
