source $::env(TOP_FLOW)/scan_timing.tcl

# Once the tree is built, the compute registers sit about 900 ps down the
# tree, and an input counted from their mean arrival makes scan_en and
# test_mode look late at the fabric registers. Both are static in every
# sign-off mode, so they are left untimed from here on, while scan_en stays
# free so that the shift paths are still repaired.
set_false_path -from [get_ports {scan_en test_mode}]
