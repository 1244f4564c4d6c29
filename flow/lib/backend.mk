# clock tree
# Timing is repaired after the tree in the hook, against the constraints read
# again, since SDC_FILE is no longer set at that stage.
export PRE_CTS_TCL = $(PROJECT)/flow/lib/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/lib/cts_repair.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# repair
# The scan enable tree left eight SE pins 4 ps over the slew limit at FF
# once routed, so slews and loads are repaired with a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global route
# Hold is repaired there with the kit's hold buffers as after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/lib/hold_repair.tcl
