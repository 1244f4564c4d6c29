# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/clock_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_post.tcl

# repair
# At top_route_3 the flow's hold repair reached its 15 ps margin at global
# route, and sign-off then read the sample inputs at -4.3 ps (TT) and a
# register pair between the strips at -2.8 ps (FF, shift): the top loses 17
# to 19 ps of hold from global route to sign-off, where the tile loses less,
# so the top repairs hold against twice the margin.
export HOLD_SLACK_MARGIN = 30
# Table data and loads run past a whole tile to the tiles they serve, and
# once routed six such nets came out about a third slower than estimated
# (0.342 ns against the 0.32 ns limit at SS), so the top repairs slews
# against a wider margin.
export SLEW_MARGIN = 40

# final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl

# layout
# The tiles' own layout is merged in; the SRAMs have only an abstract.
export ADDITIONAL_GDS = $(TILE_MERGE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x64

# the flow's own additions to the constraints, read again after the tree
export BLOCK_SDC_FLOW = $(TOP_FLOW)/clock_constraints.tcl
