# Hold repair uses the kit's hold buffers, HB1xp67 to HB4xp67, which the
# platform's list bars together with the other weak xp cells. Per unit of
# area HB4xp67 delays 1.9 times as much as BUFx2 at FF (34 ps in 0.102 um2
# against 13 ps in 0.073 um2, RVT), so one of them does the work of two or
# three BUFx2 on a short path. Setup is repaired first with them barred, so
# that no data path is buffered with a delay cell, and hold is then repaired
# with them free. The flow's own helper is replaced here, for the repair after
# the tree and the one at global route.
proc repair_timing_helper { args } {
  set hold_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_*}]
  if { [llength $hold_cells] == 0 } {
    utl::error FLW 930 "no hold buffer HB*xp67 in the loaded libraries"
  }
  set margins {}
  append_env_var margins SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var margins HOLD_SLACK_MARGIN -hold_margin 1
  set moves {}
  append_env_var moves SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var moves TNS_END_PERCENT -repair_tns 1
  append_env_var moves SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var moves SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var moves SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var moves SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var moves SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var moves SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var moves MATCH_CELL_FOOTPRINT -match_cell_footprint 0

  set_dont_use $hold_cells
  log_cmd repair_timing -setup {*}$margins {*}$moves {*}$args -verbose
  unset_dont_use $hold_cells
  if { [info commands ::hold_uncertainty] eq "" } {
    log_cmd repair_timing -hold {*}$margins {*}$args -verbose
  } else {
    # functional paths against the extra uncertainty, then the shift paths
    # The scan enable held at 0 leaves the scan inputs timed, so they are
    # left out by name.
    set scan_inputs [get_pins -of_objects [all_registers -cells] -filter "name == SI"]
    set_false_path -hold -to $scan_inputs
    log_cmd repair_timing -hold {*}$margins {*}$args -verbose
    unset_path_exceptions -hold -to $scan_inputs
    hold_uncertainty 0
    log_cmd repair_timing -hold {*}$margins {*}$args -verbose
    hold_uncertainty 1
  }
  set_dont_use $hold_cells
}
