# clock tree
# The structure above the leaf trees is built by script, and the chains are
# ordered again by clock arrival once the tree is built, in steps of 5 ps.
export PRE_CTS_TCL = $(PROJECT)/flow/dem_tile/clock_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/dem_tile/clock_post.tcl
export CHAIN_ARRIVAL_STEP = 5
