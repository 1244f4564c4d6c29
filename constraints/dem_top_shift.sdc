set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ahb -period $shift_period [get_ports clk_ahb]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {drv_unary[*] drv_binary[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the table SRAM has only a typical view, so it takes a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# samples and drives
set core_outside [at_mean_arrival clk_core]
set samples [get_ports {smp_data[*] smp_valid[*] smp_mark[*]}]
set_input_delay {*}$core_outside -max 410 $samples
set_input_delay {*}$core_outside -min 0 $samples
set drives [get_ports {drv_unary[*] drv_binary[*]}]
set_output_delay {*}$core_outside -max 510 $drives
set_output_delay {*}$core_outside -min 0 $drives

# ahb port
set ahb_outside [at_mean_arrival clk_ahb]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -max 1800 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs
# the functional ports are idle while the chains shift, so they are timed only in the functional mode
set_false_path -from [concat $samples $ahb_inputs]
set_false_path -to [concat $drives $ahb_outputs]

# scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 1800 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 1800 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set ahb_scan_in [get_ports {scan_in[37]}]
set ahb_scan_out [get_ports {scan_out[37]}]
set_input_delay {*}$ahb_outside -max 1800 $ahb_scan_in
set_input_delay {*}$ahb_outside -min 0 $ahb_scan_in
set_output_delay {*}$ahb_outside -max 1800 $ahb_scan_out
set_output_delay {*}$ahb_outside -min 0 $ahb_scan_out

# asynchronous resets
# the reset pins are held inactive while a chain shifts, so they are only bounded by one shift period
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_core_n rst_ahb_n}]
# a reset pin has no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# bridge crossings
# both clocks shift at the same period from separate sources, so the bridge crossings stay bounded as in the functional mode
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# the two clocks are asynchronous, so no crossing has a hold relation
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
