BLOCK ?= dem_tile
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

work ?= $(CURDIR)/build
build = $(work)/$(BLOCK)
results = $(build)/results/asap7/$(BLOCK)/base
final_results = $(build)/results/asap7/$(BLOCK)/eco
logs = $(build)/logs/asap7/$(BLOCK)/base
objects = $(build)/objects/asap7/$(BLOCK)/base
stamps = $(build)/stamps

rtl = $(wildcard rtl/*.sv rtl/common/*.sv rtl/$(patsubst dem_%,%,$(BLOCK))/*.sv)
sdc = $(wildcard constraints/$(BLOCK)_*.sdc)
late_flow = flow/lib/backend.mk flow/lib/clock_tree.tcl flow/lib/clock_cells.tcl flow/lib/cts_repair.tcl flow/lib/hold_repair.tcl \
  $(wildcard flow/$(BLOCK)/backend.mk flow/$(BLOCK)/clock_*.tcl flow/$(BLOCK)/route_*.tcl flow/$(BLOCK)/final_*.tcl)
ifeq ($(BLOCK),dem_tile)
late_flow += flow/lib/chain_order.tcl
endif
# hooks of the repair after placement
place_flow = $(wildcard flow/$(BLOCK)/place_*.tcl)
block_flow = $(filter-out $(late_flow) $(place_flow),$(wildcard flow/$(BLOCK)/*))

# The platform overwrites DONT_USE_CELLS, so the lists go on the command line.
# Synthesis maps to plain flops without DFFHQx4, which has no scan twin, and
# the later stages may size the scan flops that replace them.
dont_use_synth = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The steps named in one call depend on each other, so the flow's make runs
# them one at a time also under make -j.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(BLOCK)/config.mk WORK_HOME=$(build) NUM_CORES=$(NUM_CORES)

# A stage is redone when the content of its inputs changes, not their dates,
# so that a new checkout reuses an intact build. Each stamp holds the hashes
# of its stage's inputs and settings, and is rewritten only when they change.
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha1sum $(filter-out FORCE,$^) | sed 's| .*/| |'; } > $@.$$$$; \
if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(BLOCK) $(@F): inputs changed"; fi
endef

.PHONY: synth floorplan global-place place repair cts grt route final eco abstract check-flow check-floorplan signoff-early clean-block FORCE

synth: $(results)/1_synth.odb
floorplan: $(results)/2_floorplan.odb
global-place: $(results)/3_3_place_gp.odb
place: $(results)/3_place.odb
repair: $(results)/3_6_place_repair_timing.odb
cts: $(results)/4_cts.odb
grt: $(results)/5_1_grt.odb
route: $(results)/5_route.odb
final: $(results)/6_final.odb
eco: $(final_results)/6_final.odb

# stages
# Each stage reads the database and the constraints that the one before wrote.
$(results)/%.sdc: $(results)/%.odb ;

$(stamps)/synth: $(rtl) $(sdc) flow/lib/synth.tcl flow/lib/setup.mk flow/$(BLOCK)/config.mk FORCE
	$(call stamp,$(dont_use_synth))

$(results)/1_synth.odb: $(stamps)/synth
	$(orfs) clean_synth
	$(orfs) DONT_USE_CELLS="$(dont_use_synth)" synth

$(stamps)/floorplan: $(results)/1_synth.odb $(results)/1_synth.sdc $(block_flow) flow/lib/scan.tcl FORCE
	$(call stamp,$(dont_use))

$(results)/2_floorplan.odb: $(stamps)/floorplan
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-floorplan

$(stamps)/global-place: $(results)/2_floorplan.odb $(results)/2_floorplan.sdc flow/lib/stitch.tcl flow/lib/backend.mk FORCE
	$(call stamp,$(dont_use))

$(results)/3_3_place_gp.odb: $(stamps)/global-place
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(stamps)/place: $(results)/3_3_place_gp.odb $(results)/2_floorplan.sdc flow/lib/connect.tcl FORCE
	$(call stamp,$(dont_use))

$(results)/3_place.odb: $(stamps)/place
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(stamps)/repair: $(results)/3_5_place_dp.odb $(results)/3_place.sdc flow/lib/connect.tcl $(place_flow) FORCE
	$(call stamp,$(dont_use))

$(results)/3_6_place_repair_timing.odb: $(stamps)/repair
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-3_6_place_repair_timing

$(results)/3_5_place_dp.odb: $(results)/3_place.odb ;

# The flow's tree step reads 3_place.odb, a copy of the detailed placement.
# The repaired placement takes its place, so that the tree starts from met
# timing.
$(stamps)/cts: $(results)/3_6_place_repair_timing.odb $(results)/3_place.sdc $(sdc) $(late_flow) FORCE
	$(call stamp,$(dont_use))

$(results)/4_cts.odb: $(stamps)/cts
	cp $(results)/3_6_place_repair_timing.odb $(results)/3_place.odb
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-4_1_cts do-4_cts

$(stamps)/grt: $(results)/4_cts.odb $(results)/4_cts.sdc $(late_flow) FORCE
	$(call stamp,$(dont_use))

$(results)/5_1_grt.odb: $(stamps)/grt
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-5_1_grt

$(stamps)/route: $(results)/5_1_grt.odb $(results)/5_1_grt.sdc $(late_flow) FORCE
	$(call stamp,$(dont_use))

$(results)/5_route.odb: $(stamps)/route
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(stamps)/final: $(results)/5_route.odb $(results)/5_route.sdc $(late_flow) FORCE
	$(call stamp,$(dont_use))

$(results)/6_final.odb: $(stamps)/final
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-finish
	$(orfs) DONT_USE_CELLS="$(dont_use)" do-gds

# eco
# The last violations are repaired on the routed database by a script, and
# its result is finished again as the flow variant eco, which holds the
# block's final layout and views.
# Setup is repaired by threshold swaps between masters with equal pins and
# obstructions, which need no routing (eco_setup_margin=5 stops them 5 ps
# past zero slack). Drivers over a slew limit (ps) are swapped to a faster
# twin, and hold paths under a margin get slower twins on their data path,
# again with no routing. Hold buffers come only where eco_hold_margin (ps) is
# given. Their nets are routed with every other wire held in place
# (flow/lib/eco_route.tcl), which took 5 minutes for 37 buffers on the top
# (top_eco_route_1). The top takes the swaps: at top_route_4 it was routed
# with one register pair 2 ps short of hold at FF and three hold buffers from
# global route over the kit's 320 ps slew limit.
eco_setup_margin = 5
ifeq ($(BLOCK),dem_top)
# A pipe pair between the strips lost over 25 ps of hold from global route to
# the routed top (top_route_5) and was left at -1.5 ps at FF once swapped. At
# a margin of 5 ps the repair, which times the new buffers' nets from
# estimates, buffered two other paths and left that one, so hold buffers came
# below the flow's own margin of 15 ps, and the ECO added 405 (top_route_6).
# Before that ECO, 21 endpoints were under 8 ps and 293 under 15 ps at FF.
# That pair's loss came from the strips' spines, which were routed without a
# rule of their own; with their nets at double spacing, hold buffers come
# below 8 ps.
eco_hold_margin = 8
eco_slew_limit = 300
eco_hold_swap_margin = 5
else
# The tile's worst hold paths are scan links from QN straight into SI, which
# no swap can slow, and routing left one at +10.3 ps at FF (tile_route_4),
# under release 1.0's +10.6 ps. They get hold buffers below 12 ps.
eco_hold_margin = 12
eco_slew_limit =
eco_hold_swap_margin =
endif

$(stamps)/eco: $(results)/6_final.odb $(results)/6_final.spef flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/equal_masters.tcl $(sdc) $(late_flow) FORCE
	$(call stamp,$(dont_use) $(eco_setup_margin) $(eco_hold_margin)$(if $(eco_slew_limit), $(eco_slew_limit) $(eco_hold_swap_margin)))

$(final_results)/6_final.odb: $(stamps)/eco
	mkdir -p $(final_results)
	$(orfs) DONT_USE_CELLS="$(dont_use)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_ODB=$(results)/6_final.odb ECO_SPEF=$(results)/6_final.spef ECO_OUT=$(final_results)/6_1_fill.odb \
	  ECO_SETUP_MARGIN=$(eco_setup_margin) ECO_HOLD_MARGIN=$(eco_hold_margin) ECO_SLEW_LIMIT=$(eco_slew_limit) ECO_HOLD_SWAP_MARGIN=$(eco_hold_swap_margin)
	cp $(final_results)/6_1_fill.sdc $(final_results)/6_final.sdc
	$(orfs) FLOW_VARIANT=eco DONT_USE_CELLS="$(dont_use)" do-6_report
	$(orfs) FLOW_VARIANT=eco DONT_USE_CELLS="$(dont_use)" do-gds

$(results)/4_cts.sdc: $(results)/4_cts.odb ;
$(results)/5_1_grt.sdc: $(results)/5_1_grt.odb ;
$(results)/5_route.sdc: $(results)/5_route.odb ;
$(results)/6_final.gds $(results)/6_final.v $(results)/6_final.spef: $(results)/6_final.odb ;
$(final_results)/6_final.gds $(final_results)/6_final.v $(final_results)/6_final.spef: $(final_results)/6_final.odb ;

# views
# They come from the block's final layout. Early top runs may take them from
# an earlier stage (abstract_source=3_6_place_repair_timing), and are then
# written beside the final ones all the same.
abstract_source ?= 6_final
abstract_odb = $(if $(filter 6_final,$(abstract_source)),$(final_results),$(results))/$(abstract_source).odb
abstract: $(final_results)/$(BLOCK).lef $(addprefix $(final_results)/$(BLOCK)_,slow.lib typ.lib fast.lib)

# The top drives each tile's clock pin from a BUFx12f tap. Its edge there
# (ps at SS, TT and FF) is the mean over the eight pins of release 1.1's
# top, which ranged 27.6 to 29.4 ps at SS and 16.1 to 18.2 ps at FF.
ifeq ($(BLOCK),dem_tile)
view_clock_transition = slow 28.5 typ 21 fast 17
endif

$(stamps)/abstract: $(abstract_odb) constraints/$(BLOCK)_func.sdc flow/lib/liberty_view.tcl flow/lib/view_ocv.tcl flow/lib/view_ocv.py flow/lib/lef_view.tcl FORCE
	$(call stamp,$(abstract_source) $(view_clock_transition))

$(final_results)/$(BLOCK).lef: $(stamps)/abstract
	mkdir -p $(final_results)
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/lib/lef_view.tcl RUN_LOG_NAME_STEM=lef_view VIEW_ODB=$(abstract_odb) VIEW_LEF=$@

# Each corner is written in a session of its own, since with several corners
# loaded every view gets the slow clock-to-output. The driving cells are left
# out, because write_timing_model counts the clock port's driver into every arc.
# The session also times each check arc with the derates over a range of
# input transitions and each output's shortest path, and view_ocv.py writes
# them into the view.
$(final_results)/$(BLOCK)_%.lib: $(stamps)/abstract
	mkdir -p $(objects)
	sed '/^set_driving_cell/d' constraints/$(BLOCK)_func.sdc > $(objects)/view_$*.sdc
	$(orfs) CORNERS=$* run RUN_SCRIPT=$(CURDIR)/flow/lib/liberty_view.tcl RUN_LOG_NAME_STEM=liberty_view_$* \
	  VIEW_ODB=$(abstract_odb) VIEW_SDC=$(objects)/view_$*.sdc VIEW_LIB=$@ VIEW_OCV=$(objects)/view_ocv_$*.txt \
	  VIEW_CLOCK_TRANSITION="$(view_clock_transition)"
	python3 flow/lib/view_ocv.py $(objects)/view_ocv_$*.txt $@

# tile views at the top
# The tile's own make keeps its views current, and the top's stamp takes
# their content, so a new view redoes the top from synthesis.
# A trial may point tile_views at a folder of its own, which is then taken
# as it stands.
ifeq ($(BLOCK),dem_top)
tile_build = $(work)/dem_tile/results/asap7/dem_tile/eco
tile_views ?= $(tile_build)
tile_view_files = $(tile_views)/dem_tile.lef $(addprefix $(tile_views)/dem_tile_,slow.lib typ.lib fast.lib slow.latency)
orfs += TILE_VIEWS=$(tile_views)
$(stamps)/synth: $(tile_view_files)
# The tile's layout is merged into the top's GDS, which is written again
# when it changes. The merge reads a copy whose kit cells are empty and whose
# vias carry the tile's name, so that no cell gets its shapes twice.
tile_merge_gds = $(objects)/dem_tile_merge.gds
orfs += TILE_MERGE_GDS=$(tile_merge_gds)
$(tile_merge_gds): $(tile_views)/6_final.gds flow/lib/macro_gds.py
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} flow/lib/macro_gds.py $< $@ --kit $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*.gds)
$(stamps)/final $(stamps)/eco: $(tile_merge_gds)

ifeq ($(tile_views),$(tile_build))
$(tile_view_files) &: FORCE
	$(MAKE) --no-print-directory BLOCK=dem_tile abstract
endif
endif

# checks
check-flow: $(results)/3_3_place_gp.odb
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=$< CHECK_SDC="$(abspath $(sdc))"

check-floorplan: $(results)/3_3_place_gp.odb
	$(orfs) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$<

# clock tree figures of a stage (report_stage=eco for the final layout):
# arrivals at SS and FF, tree power and slew at TT
report_stage ?= 4_cts
report_odb = $(if $(filter eco,$(report_stage)),$(final_results)/6_final.odb,$(results)/$(report_stage).odb)
.PHONY: clock-report
clock-report:
	mkdir -p $(work)/clock_report
	for corner in slow fast typ; do \
	  $(orfs) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/clock_report/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    REPORT_ODB=$(report_odb) REPORT_SDC=$(CURDIR)/constraints/$(BLOCK)_func.sdc \
	    | grep -E '^(REPORT|ARRIVAL|PORTS|CELLS|POWER|SLEW)' | tee $(work)/clock_report/$(BLOCK)_$(report_stage)_$$corner.txt || exit 1; \
	done

# hold buffers of a stage by path class and clock relation, timed at FF
hold_stage ?= 5_1_grt
.PHONY: hold-class
hold-class:
	mkdir -p $(work)/hold_class
	$(orfs) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/scripts/hold_class/hold_class.tcl RUN_LOG_NAME_STEM=hold_class \
	  CLASS_ODB=$(results)/$(hold_stage).odb CLASS_SDC=$(CURDIR)/constraints/$(BLOCK)_func.sdc \
	  CLASS_OUT=$(work)/hold_class/$(BLOCK)_$(hold_stage).csv
	python3 scripts/hold_class/summary.py $(BLOCK)=$(work)/hold_class/$(BLOCK)_$(hold_stage).csv

# The top is not placed in ci, so its early run reads the synthesized netlist.
# The tile's views have no scan arcs until its chains are stitched after
# placement, and the top's false paths on its scan ports would then match
# nothing. The early run therefore takes the tile as a black box.
early_input = $(results)/3_3_place_gp.odb
ifeq ($(BLOCK),dem_top)
early_input = $(results)/1_2_yosys.v
early_vars = -D tile_views=none
$(results)/1_2_yosys.v: $(results)/1_synth.odb ;
endif

signoff-early: $(early_input)
	signoff run signoff/$(BLOCK).toml -j $(NUM_CORES) --early $< $(early_vars) --out $(build)/signoff-early

clean-block:
	rm -rf $(build)

# ci
# The top's synthesis needs only the tile's pins and outline, so its views
# come from the tile's floorplan, and the top runs beside the tile's
# placement and checks.
ci_work = $(CURDIR)/build/ci
# The parts below ask for 15 threads together, the machine's 15: the top's
# function checks take 5.
ci_cores ?= 3
ci_make = $(MAKE) --no-print-directory work=$(ci_work) NUM_CORES=$(ci_cores) abstract_source=2_floorplan
function_checks = lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-function-tile ci-function-top ci-tile-floorplan ci-tile ci-top xcheck

ci:
	$(MAKE) --no-print-directory -k -j 8 ci-model ci-function-tile ci-function-top ci-tile ci-top xcheck

ci-model:
	OPENBLAS_NUM_THREADS=1 python3 -m pytest -q model/tests
	python3 model/gen_cases.py --check

ci-function-tile:
	signoff run signoff/dem_tile.toml --only $(function_checks) --out $(ci_work)/dem_tile-function -j 2

ci-function-top:
	signoff run signoff/dem_top.toml --only $(function_checks) --out $(ci_work)/dem_top-function -j 5

ci-tile-floorplan:
	$(ci_make) BLOCK=dem_tile floorplan

ci-tile: ci-tile-floorplan
	$(ci_make) BLOCK=dem_tile check-flow check-floorplan signoff-early

ci-top: ci-tile-floorplan
	$(ci_make) BLOCK=dem_top signoff-early

xcheck:
	bash scripts/xcheck/run.sh --work $(own_work)/xcheck --design $(final_design) $(if $(calibration),--calibration)

# sign-off
# Rebuilds both levels from this checkout to their final layouts, runs the
# command on each, then the project's own checks on the final layouts. Every
# part runs that can, and the target fails if any part failed. The tile's run
# goes beside the top's layout, and the own checks beside the top's run,
# within the machine's 15 threads: 5 and 8 for the layouts, 4 for the tile's
# run, 6 for the top's and two own checks at a time. The layouts are built
# with the thread counts that built the recorded ones, since a run repeats
# exactly only at the same count.
tile_cores ?= 5
top_cores ?= 8
# signoff_flags=--record writes each level's figures into runs/signoff.csv;
# signoff_flags=--release applies the release bars instead (signoff refuses
# the two together, since a release compares its figures with the record)
signoff_flags ?=

.PHONY: signoff signoff-tile-layout signoff-tile signoff-top-layout signoff-top signoff-own
.PHONY: own-checks scan-shift flat-timing power-ratio final-checks xcheck-netlist

signoff:
	$(MAKE) --no-print-directory -k -j 4 signoff-tile signoff-top signoff-own

signoff-tile-layout:
	$(MAKE) --no-print-directory -j 1 BLOCK=dem_tile NUM_CORES=$(tile_cores) eco abstract

signoff-tile: signoff-tile-layout
	signoff run signoff/dem_tile.toml -j 4 $(signoff_flags)

signoff-top-layout: signoff-tile-layout
	$(MAKE) --no-print-directory -j 1 BLOCK=dem_top NUM_CORES=$(top_cores) eco

# The top's levels check reads the tile's sign-off at its start, so the tile's
# run has to end first.
signoff-top: signoff-top-layout signoff-tile
	signoff run signoff/dem_top.toml -j 6 $(signoff_flags)

signoff-own: signoff-top-layout
	$(MAKE) --no-print-directory -k -j 2 own-checks

own-checks: scan-shift flat-timing power-ratio final-checks xcheck xcheck-netlist

# A missing input fails its check, and none is taken from another build.
final_tile ?= build/dem_tile/results/asap7/dem_tile/eco
final_top ?= build/dem_top/results/asap7/dem_top/eco
final_design ?= design.json
# the override's own checks: its idle power, its registers after reset and a
# break at its flops in the top's chains
calibration ?= yes
own_work ?= build

# each break must end in SCAN FAIL, so that the check is seen to catch one
scan-shift:
	SCAN_WORK=$(own_work)/scan_shift/tile scripts/scan_shift/run.sh tile $(final_tile)/6_final.v
	SCAN_WORK=$(own_work)/scan_shift/top scripts/scan_shift/run.sh top $(final_top)/6_final.v $(final_tile)/6_final.v
	SCAN_WORK=$(own_work)/scan_shift/tile scripts/scan_shift/run.sh --break si tile $(final_tile)/6_final.v
	SCAN_WORK=$(own_work)/scan_shift/tile scripts/scan_shift/run.sh --break gate tile $(final_tile)/6_final.v
	$(if $(calibration),SCAN_WORK=$(own_work)/scan_shift/top scripts/scan_shift/run.sh --break si --at u_regs.cal_ \
	  top $(final_top)/6_final.v $(final_tile)/6_final.v)

flat-timing:
	scripts/flat_timing/run.sh --tile-netlist $(final_tile)/6_final.v --tile-spef $(final_tile)/6_final.spef \
	  --top-netlist $(final_top)/6_final.v --top-spef $(final_top)/6_final.spef --out $(own_work)/flat_timing

# release 1.3's standard-cell power at TT in mW, its layout measured again
# with each tile copy reading its own activity (power_scope_1)
power_reference = sustained=87.081 partial=41.490 idle=3.022

power-ratio:
	python3 scripts/power_ratio/power_ratio.py --jobs $(NUM_CORES) --work $(own_work)/power_ratio --design $(final_design) \
	  --tile-netlist $(final_tile)/6_final.v --tile-spef $(final_tile)/6_final.spef --tile-lib $(final_tile)/dem_tile_typ.lib \
	  --top-netlist $(final_top)/6_final.v --top-spef $(final_top)/6_final.spef \
	  $(addprefix --reference ,$(power_reference)) --reference-name 'release 1.3' $(if $(calibration),--calibration)

final-checks:
	openroad -python -no_init -exit -threads 1 scripts/final_checks/final_checks.py \
	  --tile-odb $(final_tile)/6_final.odb --top-odb $(final_top)/6_final.odb

xcheck-netlist:
	bash scripts/xcheck/run.sh --work $(own_work)/xcheck_netlist --netlist $(final_top)/6_final.v $(final_tile)/6_final.v \
	  $(if $(calibration),--calibration)

# hand-off views
# Each level's views go to one folder, taken from its final layout as it
# stands: make -o keeps the abstract target from rebuilding the layout.
handoff_dir = $(work)/handoff/$(BLOCK)
handoff_results = $(final_results)
handoff_inputs = $(addprefix $(handoff_results)/6_final.,odb gds v spef)

# The top's configuration gives the tile's and the SRAM's Liberty for SS and
# FF only, so its TT view is written with both added here.
ifeq ($(BLOCK),dem_top)
handoff_typ_libs = $(filter-out TYP_LIB_FILES: RAM_LIB:,$(shell $(orfs) -s print-TYP_LIB_FILES print-RAM_LIB)) $(tile_views)/dem_tile_typ.lib
handoff_abstract_vars = TYP_LIB_FILES="$(handoff_typ_libs)"
endif

.PHONY: handoff handoff-level handoff-readback handoff-boundary

# The views are read back once both levels are written, and stay in place
# when the read-back fails.
handoff:
	$(MAKE) --no-print-directory BLOCK=dem_tile handoff-level
	$(MAKE) --no-print-directory BLOCK=dem_top handoff-level
	$(MAKE) --no-print-directory handoff-readback

handoff-level:
	missing=0; for file in $(handoff_inputs); do \
	  [ -r $$file ] || { echo "missing $$file"; missing=1; }; done; exit $$missing
	$(MAKE) --no-print-directory -o $(handoff_results)/6_final.odb final_results=$(handoff_results) abstract_source=6_final $(handoff_abstract_vars) abstract
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)
	for mode in func shift flow; do \
	  sdc=$(CURDIR)/constraints/$(BLOCK)_$${mode/flow/func}.sdc; \
	  $(orfs) run RUN_SCRIPT=$(CURDIR)/scripts/handoff/views.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	    HANDOFF_ODB=$(handoff_results)/6_final.odb HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc HANDOFF_DIR=$(handoff_dir) || exit 1; \
	done
	cp $(handoff_results)/6_final.gds $(handoff_dir)/$(BLOCK).gds
	cp $(handoff_results)/6_final.v $(handoff_dir)/$(BLOCK).v
	cp $(handoff_results)/6_final.spef $(handoff_dir)/$(BLOCK).spef
	cp $(handoff_results)/$(BLOCK).lef $(handoff_dir)/$(BLOCK).lef
	for corner in slow typ fast; do \
	  tclsh scripts/handoff/supply_pins.tcl $(handoff_results)/$(BLOCK).lef $(handoff_results)/$(BLOCK)_$$corner.lib \
	    $(handoff_dir)/$(BLOCK)_$$corner.lib || exit 1; \
	done
	scripts/handoff/manifest.sh $(BLOCK) $(build) $(handoff_dir)

handoff-readback:
	scripts/handoff/readback.sh $(work)/handoff/dem_tile $(work)/handoff/dem_top

handoff-boundary:
	scripts/handoff/boundary.sh --tile $(work)/handoff/dem_tile --top $(work)/handoff/dem_top --out $(work)/handoff/boundary
