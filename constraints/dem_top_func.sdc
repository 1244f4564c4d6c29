set core_period 1017.25
set ahb_period 4000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift and the reset bypass are off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# scan ports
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
set_input_delay {*}$ahb_outside -max 1800 [get_ports {scan_in[37]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$ahb_outside -max 1800 [get_ports {scan_out[37]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[37]}]
# scan data is ignored while scan_en is 0, so the scan ports are not timed in the functional mode
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# asynchronous resets
# each reset pin reaches only the first stage of its synchronizer, so it is bounded by one period of its own clock instead of timed
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $ahb_period -from [get_ports rst_ahb_n]
# a reset pin has no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# bridge crossings
# the bridge holds its address, data and response until the handshake has passed two synchronizer flops, so one compute period bounds every crossing in both directions
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# the two clocks are asynchronous, so no crossing has a hold relation
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
