source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# The gate's test enable is tied low here and moved to scan_en when the flops
# are swapped for scan flops after the floorplan.
set gate_cell [lindex $::env(SYNTH_CLOCK_GATE) 0]
set gate_pins [lindex $::env(SYNTH_CLOCK_GATE) 1]
set gate_test [lindex $::env(SYNTH_CLOCK_GATE) 2]
clockgate -pos $gate_cell $gate_pins -tie_lo $gate_test -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# flops and logic in the base flavour
set base_dont_use $lib_dont_use_args
foreach pattern [env_var_or_empty SYNTH_DONT_USE] {
  lappend base_dont_use -dont_use $pattern
}
dfflibmap {*}$lib_args {*}$base_dont_use
opt
setundef -zero

# Arithmetic goes to ABC with the rest of the logic, unlike the stock script,
# which maps it to the kit's full and half adders first. Those made ripple
# chains of the tile's cost terms (2,670 ps at SS against a 1,017 ps clock).
abc -script $abc_script {*}$lib_args {*}$base_dont_use -constr $::env(OBJECTS_DIR)/abc.constr \
  -D [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
