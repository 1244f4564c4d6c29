export DESIGN_NAME = dem_tile
export DESIGN_NICKNAME = dem_tile
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT)/flow/lib/setup.mk

# sources and constraints
export VERILOG_FILES = $(PROJECT)/rtl/dem_pkg.sv $(PROJECT)/rtl/common/dem_clock_gate.sv $(sort $(wildcard $(PROJECT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT)/constraints/dem_tile_func.sdc
export BLOCK_SDC := $(SDC_FILE)

# floorplan
export TILE_UTILIZATION = 52
export TILE_ASPECT = 2
export TILE_HEIGHT_PITCH = 5.4
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/dem_tile/outline.tcl
export FOOTPRINT_TCL = $(PROJECT)/flow/dem_tile/pins.tcl
export PDN_TCL = $(PROJECT)/flow/dem_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.65
# Four chains in horizontal bands, walked along stripes of ten rows.
export SCAN_CHAINS = clk_core:0-3
export SCAN_STRIPE = y 2.7

include $(PROJECT)/flow/lib/backend.mk

include $(PROJECT)/flow/dem_tile/backend.mk

# Detailed routing took 10.3 ps of setup from the worst paths, so setup is
# repaired with twice that to spare (derived in the specification).
export SETUP_SLACK_MARGIN = 20
