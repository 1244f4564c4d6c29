# The extra hold uncertainty below covers what functional paths lost from
# global route to sign-off. Hold repair applies it to the functional paths
# alone (extra 1) and repairs the shift paths, neighbours on a chain, against
# sign-off's own uncertainty (extra 0).
proc hold_uncertainty { extra } {
  set base 8
  # The SRAM clock pins join the register tree after it is built, and once
  # routed their arrival came out later than estimated, so that write data
  # missed hold by 9 ps at FF. The view is typical only. The flow repairs hold
  # into the SRAMs against 40 ps more uncertainty than sign-off's.
  set_clock_uncertainty -hold [expr { $base + 40 * $extra }] [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]

  # In top_route_3 the flow's hold repair met its 15 ps margin everywhere at
  # global route, and sign-off then found 79 endpoints at FF under 15 ps, 25 of
  # them short by up to 4.3 ps (TT): the sample inputs into the feeders, whose
  # reference register sign-off picks at each corner apart, and a few paths
  # between the channel pipes, feeders and drivers, whose launch and capture
  # hang on opposite strips. Of the other 5,000 endpoints none lost more than
  # the margin. The flow repairs hold into the channels' port registers
  # against 15 ps more uncertainty (a margin of 30 ps everywhere took the
  # repair over 2,400 endpoints and out of buffers).
  set port_registers {}
  foreach register [all_registers -cells] {
    if { [regexp {^g_channel\[[0-9]+\]\.u_(feeder|pipe|driver)\.} [get_full_name $register]] } {
      lappend port_registers [get_pins -of_objects $register -filter "name == CLK"]
    }
  }
  if { [llength $port_registers] == 0 } {
    utl::error FLW 948 "no register of the channels' feeders, pipes or drivers found"
  }
  set_clock_uncertainty -hold [expr { $base + 15 * $extra }] $port_registers

  # The tile's timing views carry no on-chip variation and see an ideal clock
  # edge at the clock pin, because write_timing_model leaves out the timing
  # derates and the views are written at zero input slew. Timed alone at FF,
  # the hold requirement at swap_arm is 12.4 ps larger with the derates and
  # 4.3 ps larger with an 18 ps edge at the clock pin, as the top drives it, and
  # flat timing found the top's swap_arm_row paths into the tiles 9.3 ps short
  # where the views saw them met. The flow repairs hold into the tiles against
  # 17 ps more uncertainty than sign-off's.
  set_clock_uncertainty -hold [expr { $base + 17 * $extra }] [get_pins -of_objects [get_cells -filter "ref_name == dem_tile" *] -filter "name == clk_core"]
}
