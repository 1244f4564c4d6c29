foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# parasitics
# A driver that the SPEF does not reach gets no wire load, so it would lower
# the power without any error. Outputs that drive nothing (clock tree dummy
# loads, unused ports) have no net to annotate and are not counted.
proc pins_on_net { name } {
  if { [get_ports -quiet $name] ne "" } {
    set nets [get_nets -quiet $name]
  } elseif { [get_pins -quiet $name] ne "" } {
    set nets [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return -1
  }
  if { $nets eq "" } {
    return 0
  }
  return [expr { [llength [get_pins -quiet -of_objects $nets]] + [llength [get_ports -quiet -of_objects $nets]] }]
}

if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set kind ""
  set counts {}
  set missing {}
  set floating 0
  foreach line [split $text "\n"] {
    if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
      dict set counts $kind $count
    } elseif { [regexp {^  \S} $line] && $kind eq "partially unannotated" } {
      continue
    } elseif { [regexp {^ \S} $line] && $kind ne "" } {
      set name [string trim $line]
      set count [pins_on_net $name]
      if { $count >= 0 && $count < 2 } {
        incr floating
      } else {
        lappend missing $name
      }
    } elseif { [string trim $line] ne "" } {
      puts "PARASITICS unparsed: $line"
    }
  }
  set listed [expr { [llength $missing] + $floating }]
  if { [dict size $counts] != 2 || [tcl::mathop::+ {*}[dict values $counts]] != $listed } {
    puts "PARASITICS unparsed: summary $counts against $listed drivers listed"
  }
  puts "PARASITICS missing [llength $missing] floating $floating first [lrange $missing 0 4]"
}

# activity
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

# The tile's timing view has no power data, so the top's session gives no
# switching power to the nets that tile outputs drive. The tile's own session
# counts them instead, with the port load of its constraints.
proc result { name scope } {
  global scene
  lassign [pins_of_read $scope] annotated pins
  lassign [sta::design_power $scene] internal switching leakage total
  set sram [list 0.0 0.0 0.0 0.0]
  set srams 0
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] {
    set power [sta::instance_power $instance $scene]
    set sum {}
    foreach part $sram value $power {
      lappend sum [expr { $part + $value }]
    }
    set sram $sum
    incr srams
  }
  lassign $sram sram_internal sram_switching sram_leakage
  puts [format "RESULT %s internal %.6e switching %.6e leakage %.6e total %.6e\
    sram_internal %.6e sram_switching %.6e sram_leakage %.6e srams %d annotated %d pins %d" \
    $name $internal $switching $leakage $total $sram_internal $sram_switching $sram_leakage \
    $srams $annotated $pins]
}

if { $::env(POWER_DESIGN) eq "dem_tile" } {
  foreach copy $::env(POWER_COPIES) {
    result $copy $::env(POWER_SCOPE)/$copy
  }
} else {
  result top $::env(POWER_SCOPE)
}
