BLOCK ?= dem_tile
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

build = $(CURDIR)/build/$(BLOCK)
results = $(build)/results/asap7/$(BLOCK)/base
logs = $(build)/logs/asap7/$(BLOCK)/base

rtl = $(wildcard rtl/*.sv rtl/common/*.sv rtl/$(patsubst dem_%,%,$(BLOCK))/*.sv)
sdc = $(wildcard constraints/$(BLOCK)_*.sdc)
block_flow = $(wildcard flow/$(BLOCK)/*)

# The platform overwrites DONT_USE_CELLS, so the lists go on the command line.
# Synthesis maps to plain flops without DFFHQx4, which has no scan twin, and
# the later stages may size the scan flops that replace them.
dont_use_synth = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(BLOCK)/config.mk WORK_HOME=$(build) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan global-place place repair check-flow check-floorplan signoff-early ci ci-tile clean-block

synth: $(results)/1_synth.odb
floorplan: $(results)/2_floorplan.odb
global-place: $(results)/3_3_place_gp.odb
place: $(results)/3_place.odb
repair: $(results)/3_6_place_repair_timing.odb

# stages
$(results)/1_synth.odb: $(rtl) $(sdc) flow/lib/synth.tcl flow/lib/setup.mk flow/$(BLOCK)/config.mk
	$(orfs) clean_synth
	$(orfs) DONT_USE_CELLS="$(dont_use_synth)" synth

$(results)/2_floorplan.odb: $(results)/1_synth.odb $(block_flow) flow/lib/scan.tcl
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-floorplan

$(results)/3_3_place_gp.odb: $(results)/2_floorplan.odb flow/lib/connect.tcl
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(results)/3_place.odb: $(results)/3_3_place_gp.odb
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(results)/3_6_place_repair_timing.odb: $(results)/3_place.odb
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-3_6_place_repair_timing

# checks
check-flow: $(results)/3_3_place_gp.odb
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=$< CHECK_SDC="$(abspath $(sdc))"

check-floorplan: $(results)/3_3_place_gp.odb
	$(orfs) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$<

signoff-early: $(results)/3_3_place_gp.odb
	signoff run signoff/$(BLOCK).toml -j $(NUM_CORES) --early $(results)/3_3_place_gp.odb --out $(build)/signoff-early

ci: check-flow check-floorplan signoff-early

ci-tile:
	$(MAKE) BLOCK=dem_tile ci

clean-block:
	rm -rf $(build)
