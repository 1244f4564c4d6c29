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

# clock edge at the pin
# Without a driving cell the clock pin sees an ideal edge, which makes the
# first tree stage faster than the top's tap drives it. The edge that the
# top gives the pin is set as a transition alone, since a driving cell's own
# delay would be counted into every arc.
if { [env_var_exists_and_non_empty VIEW_CLOCK_TRANSITION] } {
  set clock_transition [dict get $::env(VIEW_CLOCK_TRANSITION) $::env(CORNERS)]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set_input_transition $clock_transition [get_ports $clock_ports]
  utl::info FLW 961 "clock pins timed with a $clock_transition ps edge"
}

# timing model
# write_timing_model comes ahead of any other timing in the session, since
# arrivals found before it kept their derates in its clock-to-output arcs
# (14 ps more at SS).
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
utl::info FLW 960 "$library written from [file tail $::env(VIEW_ODB)] with corner $::env(CORNERS)"

# port registers' clock latency
# The top clocks its own port registers to meet the tile's, and the views'
# clock tree paths span every register, so the mean latency of the registers
# on port paths is written beside the view. It is taken with the ideal edge
# at the pin, which the top's clock trim was built with.
if { [info exists clock_transition] } {
  set_input_transition 0 [get_ports $clock_ports]
}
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
  # Clock gating checks and macros end port paths too. Macros have no CLK
  # pin, and a gate is no register, although the tile's root gate ends the
  # path from clk_en.
  set clock_pin [get_pins -quiet $name/CLK]
  if { $clock_pin eq "" || [string match ICG* [get_property [get_cells $name] ref_name]] } {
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
if { [info exists clock_transition] } {
  set_input_transition $clock_transition [get_ports $clock_ports]
}

# derates, input edges and shortest paths
# write_timing_model leaves the derates out, times the inputs from an ideal
# edge and gives each output the delay of its longest path alone, so the
# check arcs and the shortest paths are timed again, for view_ocv.py to write
# into the view.
source $::env(PROJECT_FLOW)/view_ocv.tcl
