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
  # against more uncertainty (a margin of 30 ps everywhere took the repair
  # over 2,400 endpoints and out of buffers). That was 15 ps while the strips'
  # spines were routed without a rule of their own, and the west strip's
  # registers came out 52 ps after the east ones once routed (top_route_6).
  # With the structure's nets at double spacing it is 5 ps.
  set port_registers {}
  foreach register [all_registers -cells] {
    if { [regexp {^g_channel\[[0-9]+\]\.u_(feeder|pipe|driver)\.} [get_full_name $register]] } {
      lappend port_registers [get_pins -of_objects $register -filter "name == CLK"]
    }
  }
  if { [llength $port_registers] == 0 } {
    utl::error FLW 948 "no register of the channels' feeders, pipes or drivers found"
  }
  set_clock_uncertainty -hold [expr { $base + 5 * $extra }] $port_registers

  # The tile's views carry the derates, the top's clock edge at the pin and
  # the data pins' transitions, and read hold into the tiles within 1.9 ps of
  # flat timing at FF on every pin of release 1.1's top. The flow repairs hold
  # into the tiles against 3 ps more uncertainty than sign-off's: that and
  # 1 ps for a clock edge at the tile pins up to 4 ps off the views' 17 ps.
  set_clock_uncertainty -hold [expr { $base + 3 * $extra }] [get_pins -of_objects [get_cells -filter "ref_name == dem_tile" *] -filter "name == clk_core"]
}
