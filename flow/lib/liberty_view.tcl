source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set built [regexp {^[456]_} [file tail $::env(VIEW_ODB)]]
set ::clock_tree_built $built
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
set spef [file rootname $::env(VIEW_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $built } {
  set_propagated_clock [all_clocks]
}

set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
utl::info FLW 960 "$library written from [file tail $::env(VIEW_ODB)] with corner $::env(CORNERS)"

# port registers' clock latency
# The top clocks its own port registers to meet the tile's, and the views'
# clock tree paths span every register, so the mean latency of the registers
# on port paths is written beside the view.
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if { [get_cells -quiet -of_objects $start] ne "" } {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}
set latencies {}
foreach name [dict keys $port_registers] {
  # clock gating checks and macros end port paths too, and have no CLK pin
  set clock_pin [get_pins -quiet $name/CLK]
  if { $clock_pin eq "" } {
    continue
  }
  lappend latencies [expr { ([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2 }]
}
if { [llength $latencies] == 0 } {
  utl::error FLW 934 "no register on a port path of $::env(DESIGN_NAME)"
}
set latency [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
set channel [open [file rootname $::env(VIEW_LIB)].latency w]
puts $channel [format %.3f $latency]
close $channel
utl::info FLW 935 "[llength $latencies] port registers, mean clock latency [format %.1f $latency] ps"

# derates
# write_timing_model leaves the derates out, so the check arcs are timed
# again with and without them, for view_ocv.py to grow the view by the
# difference.
source $::env(PROJECT_FLOW)/view_ocv.tcl
