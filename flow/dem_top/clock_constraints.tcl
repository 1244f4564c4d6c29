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
# so its gated registers sit about 120 ps after the ungated ones. Sign-off
# counts the AHB inputs from the register nearest the mean at each corner,
# and those inputs missed hold by 66 ps at SS where the flow saw them met.
# The flow repairs them against an input 130 ps earlier.
set_input_delay {*}[at_mean_arrival clk_ahb] -min -130 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
