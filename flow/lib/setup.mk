export PLATFORM = asap7

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT)/flow/lib/synth.tcl
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG) ENA:CLK:GCLK SE
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
# Synthesis maps to the first flavour alone, so that faster cells come only
# from timing repair, where their share is counted.
export SYNTH_DONT_USE = $(foreach vt,$(OTHER_VT),*_ASAP7_75t_$(patsubst %VT,%,$(vt)))

# floorplan
# The floorplan's own setup repair runs on wire-load estimates before any
# placement and swapped a quarter of the cells to SLVT, so only the synthesis
# buffers are removed there and timing is repaired once the cells are placed.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/lib/scan.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/lib/stitch.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/lib/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/lib/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT)/flow/lib/connect.tcl

export PROJECT_FLOW = $(PROJECT)/flow/lib
