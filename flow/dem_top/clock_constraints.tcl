source $::env(TOP_FLOW)/scan_timing.tcl

# Once the tree is built, the compute registers sit about 900 ps down the
# tree, and an input counted from their mean arrival makes scan_en and
# test_mode look late at the fabric registers. Both are static in every
# sign-off mode, so they are left untimed from here on, while scan_en stays
# free so that the shift paths are still repaired.
set_false_path -from [get_ports {scan_en test_mode}]

# The SRAM clock pins join the register tree after it is built, and once
# routed their arrival came out later than estimated, so that write data
# missed hold by 9 ps at FF. The view is typical only. The flow repairs hold
# into the SRAMs against 40 ps more uncertainty than sign-off's.
set_clock_uncertainty -hold 48 [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]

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
utl::info FLW 949 "[llength $port_registers] port registers repaired against 15 ps more hold uncertainty"
set_clock_uncertainty -hold 23 $port_registers

# The tile's timing views carry no on-chip variation and see an ideal clock
# edge at the clock pin, because write_timing_model leaves out the timing
# derates and the views are written at zero input slew. Timed alone at FF,
# the hold requirement at swap_arm is 12.4 ps larger with the derates and
# 4.3 ps larger with an 18 ps edge at the clock pin, as the top drives it, and
# flat timing found the top's swap_arm_row paths into the tiles 9.3 ps short
# where the views saw them met. The flow repairs hold into the tiles against
# 17 ps more uncertainty than sign-off's.
set_clock_uncertainty -hold 25 [get_pins -of_objects [get_cells -filter "ref_name == dem_tile" *] -filter "name == clk_core"]

# The fabric clock's leaf trees are built without insertion-delay balancing,
# so its gated registers sit about 120 ps after the ungated ones, and which
# register sits nearest the mean arrival depends on the placement. Sign-off
# counts the AHB inputs from that register at each corner: in top_route_2
# they missed hold by 66 ps at SS where the flow saw them met, and a fixed
# offset of 130 ps, which served top_route_3, was 90 ps short of the next
# placement's spread. The flow counts them from the earliest register of the
# fabric clock instead, which no register that sign-off picks precedes. (A
# second tree call for clk_ahb alone, with its gates balanced, stops with
# CTS-0065 in the same session.)
lassign [::clock_arrival::measure clk_ahb] ahb_clock ahb_pins ahb_means
set earliest ""
dict for {pin corners} $ahb_pins {
  set offset 0.0
  dict for {corner time} $corners {
    set offset [expr { $offset + $time - [dict get $ahb_means $corner] }]
  }
  if { $earliest eq "" || $offset < $earliest_offset } {
    set earliest $pin
    set earliest_offset $offset
  }
}
if { $earliest eq "" } {
  utl::error FLW 944 "no register of clk_ahb has a propagated clock arrival"
}
utl::info FLW 947 "AHB inputs counted from [get_full_name $earliest], the earliest register of clk_ahb"
set_input_delay -clock clk_ahb -reference_pin $earliest -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
