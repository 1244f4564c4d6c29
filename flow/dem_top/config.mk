export DESIGN_NAME = dem_top
export DESIGN_NICKNAME = dem_top
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT)/flow/lib/setup.mk
export TOP_FLOW = $(PROJECT)/flow/dem_top

# sources and constraints
# The tile is a hard macro here, so its RTL is left out and synthesis takes
# dem_tile from its Liberty view.
export VERILOG_FILES = $(PROJECT)/rtl/dem_pkg.sv $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT)/constraints/dem_top_func.sdc
export BLOCK_SDC := $(SDC_FILE)

# macros
TILE_VIEWS ?= $(PROJECT)/build/dem_tile/results/asap7/dem_tile/eco
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/dem_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dem_tile_slow.lib $(RAM_LIB)
export SLOW_LIB_FILES += $(TILE_VIEWS)/dem_tile_slow.lib $(RAM_LIB)
export FAST_LIB_FILES += $(TILE_VIEWS)/dem_tile_fast.lib $(RAM_LIB)

# synthesis
# The top's logic is pipelines and control, so RVT is its base flavour.
export ASAP7_USE_VT = RVT LVT SLVT

# floorplan
export TILE_CHANNEL = 10.8
export TILE_STRAP_PITCH = 5.4
export WEST_STRIP = 26.0
export EAST_STRIP = 10.0
export NORTH_BAND = 43.2
export SOUTH_MARGIN = 5.4
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# The top's taps take the tiles' LVT flavour so that the well check, which
# knows taps only by the masters of the top's own database, counts the taps
# inside the tiles too.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/anchors.tcl
export PLACE_DENSITY = 0.45
# Compute chains walk vertical stripes up and down the strips, and the
# fabric domain has a chain of its own.
export SCAN_CHAINS = clk_core:32-36 clk_ahb:37
export SCAN_STRIPE = x 5.4

# routing
export MAX_ROUTING_LAYER = M7

include $(PROJECT)/flow/lib/backend.mk
include $(TOP_FLOW)/backend.mk
