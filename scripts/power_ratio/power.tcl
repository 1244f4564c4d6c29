foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# The tile's timing view has no power data, so the top's session gives no
# switching power to the nets that tile outputs drive. The tile's own session
# counts them instead, with the port load of its constraints.

# Pins counted from this read alone, because annotations of an earlier copy
# would stay on any pin that a wrong scope misses.
proc pins_of_read { scope } {
  sta::with_output_to_variable text [list read_saif -scope $scope $::env(POWER_SAIF)]
  if { ![regexp {Annotated (\d+) pin activities} $text -> annotated] } {
    set annotated 0
  }
  sta::with_output_to_variable text { report_activity_annotation }
  set pins 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*\S+\s+(\d+)\s*$} $line -> count] } {
      incr pins $count
    }
  }
  return [list $annotated $pins]
}

proc result { name scope } {
  global scene
  lassign [pins_of_read $scope] annotated pins
  lassign [sta::design_power $scene] internal switching leakage total
  set sram 0.0
  set sram_leakage 0.0
  foreach instance [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set power [sta::instance_power $instance $scene]
    set sram [expr { $sram + [lindex $power 3] }]
    set sram_leakage [expr { $sram_leakage + [lindex $power 2] }]
  }
  puts [format "RESULT %s total %.6e leakage %.6e sram %.6e sram_leakage %.6e annotated %d pins %d" \
    $name $total $leakage $sram $sram_leakage $annotated $pins]
}

if { $::env(POWER_DESIGN) eq "dem_tile" } {
  foreach copy $::env(POWER_COPIES) {
    result $copy $::env(POWER_SCOPE)/$copy
  }
} else {
  result top $::env(POWER_SCOPE)
}
