create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test
# scan_en is held high while the chains shift, which also opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# Every tile port meets a register of the top at the tile's clock tap, so the
# top's side of a port path is one register and a short wire. It gets 400 ps
# of the cycle, counted from the mean clock arrival of the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [delete_from_list [all_inputs] [get_ports {clk_core scan_in*}]]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$outside -min 0 [delete_from_list [all_outputs] [get_ports scan_out*]]

# scan data
# The top's scan ports are on its north edge, up to a column away from the
# tile, so half the shift cycle is left outside the tile for scan data.
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
