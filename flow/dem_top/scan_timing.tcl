source /opt/signoff/sdc.tcl

# The flow times function and shift together, so scan_en and test_mode stay
# free and the shift paths get repaired too. The sign-off modes hold them by
# case analysis instead.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Chains shift at a tenth of the compute rate, and scan_en and test_mode
# settle before a shift starts, so these ports get ten compute cycles here in
# place of the functional mode's false paths.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] 0 $test_inputs
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
foreach from [list [get_ports {scan_in[*]}] $test_inputs] {
  set_multicycle_path -setup 10 -from $from
  set_multicycle_path -hold 9 -from $from
}
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]

# Sign-off counts a scan input from the register nearest the mean arrival at
# each corner on its own, while the flow picks one register for all corners.
# With the top's registers spread over about 180 ps, a chain head late
# against the mean at SS missed hold by 24 ps in shift, where the flow saw
# it met. The flow repairs the chain heads against an input 100 ps earlier.
set core_heads {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_heads [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk_core] -min -100 $core_heads
set_input_delay {*}[at_mean_arrival clk_ahb] -min -100 [get_ports {scan_in[37]}]
