source $::env(PROJECT_FLOW)/chain_order.tcl
source $::env(PROJECT_FLOW)/cts_repair.tcl
