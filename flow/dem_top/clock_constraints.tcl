source $::env(TOP_FLOW)/scan_timing.tcl

# Once the tree is built, the compute registers sit about 900 ps down the
# tree, and an input counted from their mean arrival makes scan_en and
# test_mode look late at the fabric registers. Both are static in every
# sign-off mode, so they are left untimed from here on, while scan_en stays
# free so that the shift paths are still repaired.
set_false_path -from [get_ports {scan_en test_mode}]

source $::env(TOP_FLOW)/clock_hold.tcl
hold_uncertainty 1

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
