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
proc pins_of_read { scope saif } {
  sta::with_output_to_variable text [list read_saif -scope $scope $saif]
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
proc result { name scope saif } {
  global scene
  lassign [pins_of_read $scope $saif] annotated pins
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

# clock network
# The tree is traced from the clock ports through buffers, inverters and
# clock gates, and every cell that it reaches is classed by its own timing
# arcs. The tiles and SRAMs end the trace. Any other cell on a clock net, or a
# register that the trace misses, is counted and fails the check.
set block_masters {dem_tile fakeram_256x64}
set pin_roles [dict create]

proc pin_role { pin } {
  global block_masters pin_roles
  set cell [sta::Instance_liberty_cell [sta::Pin_instance $pin]]
  if { $cell eq "NULL" } {
    return unknown
  }
  set port [sta::LibertyPort_name [sta::Pin_liberty_port $pin]]
  set key [sta::LibertyCell_name $cell]/$port
  if { [dict exists $pin_roles $key] } {
    return [dict get $pin_roles $key]
  }
  if { [sta::LibertyCell_name $cell] in $block_masters } {
    dict set pin_roles $key block
    return block
  }

  # timing arcs from the pin
  # The tile's timing view holds arc sets without a from port, and asking
  # for the name of a missing port ends the session, so each is checked.
  set arcs {}
  foreach arc_set [sta::LibertyCell_timing_arc_sets $cell] {
    set from [sta::TimingArcSet_from $arc_set]
    if { $from ne "NULL" && [sta::LibertyPort_name $from] eq $port } {
      lappend arcs [sta::TimingArcSet_role $arc_set]
    }
  }
  if { [sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell] } {
    set role buffer
  } elseif { "Reg Clk to Q" in $arcs || "Latch En to Q" in $arcs } {
    set role register
  } elseif { "combinational" in $arcs && "setup" in $arcs } {
    set role gate
  } else {
    set role unknown
  }
  dict set pin_roles $key $role
  return $role
}

proc clock_network {} {
  set classes [dict create buffer {} gate {} register {} block {} unknown {}]
  set roles [dict create]
  set drivers {}
  foreach clock [all_clocks] {
    lappend drivers {*}[get_property $clock sources]
  }
  for { set index 0 } { $index < [llength $drivers] } { incr index } {
    set pins [sta::Pin_connected_pin_iterator [lindex $drivers $index]]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { ![sta::Pin_is_load $pin] } {
        continue
      }
      if { [sta::Pin_is_top_level_port $pin] } {
        dict lappend classes unknown [get_full_name $pin]
        continue
      }
      set instance [sta::Pin_instance $pin]
      set name [get_full_name $instance]
      set role [pin_role $pin]
      # a second pin of one cell on the clock is a clock used as data
      if { [dict exists $roles $name] } {
        dict lappend classes unknown [get_full_name $pin]
        continue
      }
      dict set roles $name $role
      dict lappend classes $role [expr { $role eq "unknown" ? [get_full_name $pin] : $instance }]
      if { $role in {buffer gate} } {
        lappend drivers {*}[get_pins -quiet -of_objects $instance -filter "direction == output"]
      }
    }
    $pins finish
  }

  set unreached {}
  foreach register [all_registers -cells] {
    if { ![dict exists $roles [get_full_name $register]] } {
      lappend unreached [get_full_name $register]
    }
  }
  dict set classes unreached $unreached
  return $classes
}

proc class_power { instances } {
  global scene
  set sum [list 0.0 0.0 0.0 0.0]
  foreach instance $instances {
    set sum [lmap part $sum value [sta::instance_power $instance $scene] { expr { $part + $value } }]
  }
  return $sum
}

# The registers' internal power is found again with every pin but the clock
# held still at its own duty, which leaves the clock pin's part, because the
# clock pin's tables depend on the data state. Activities are restored after,
# so the next copy's read starts from the state that it had before.
proc clock_pin_power { registers } {
  set saved {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input || direction == output"] {
      if { ![get_property $pin is_register_clock] } {
        lappend saved $pin {*}[get_property $pin activity]
      }
    }
  }
  foreach {pin density duty origin} $saved {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set internal [lindex [class_power $registers] 0]
  foreach {pin density duty origin} $saved {
    if { $origin in {saif vcd user} } {
      sta::set_power_pin_activity $pin $density $duty
    } else {
      sta::unset_power_pin_activity $pin
    }
  }
  return $internal
}

# The clock nets' switching power belongs to the cells that drive them, as
# the timer counts it, so the wire and the register clock pins are with the
# buffers and gates.
proc clock_result { name } {
  global scene clock_classes
  lassign [class_power [dict get $clock_classes buffer]] buffer_internal buffer_switching - buffers
  lassign [class_power [dict get $clock_classes gate]] gate_internal gate_switching - gates
  set registers [lindex [class_power [dict get $clock_classes register]] 0]
  set timer [lindex [sta::design_power $scene] 15]
  set clock_pins [clock_pin_power [dict get $clock_classes register]]
  set unknown [dict get $clock_classes unknown]
  set unreached [dict get $clock_classes unreached]
  if { [llength $unknown] > 0 } {
    puts "clock network: unclassified [lrange $unknown 0 4]"
  }
  if { [llength $unreached] > 0 } {
    puts "clock network: registers not reached [lrange $unreached 0 4]"
  }
  puts [format "CLOCK %s buffers %.6e gates %.6e registers %.6e clock_pins %.6e nets %.6e\
    total %.6e timer %.6e buffer_cells %d gate_cells %d register_cells %d block_pins %d\
    unclassified %d unreached %d" \
    $name $buffers $gates $registers $clock_pins [expr { $buffer_switching + $gate_switching }] \
    [expr { $buffers + $gates + $registers }] $timer \
    [llength [dict get $clock_classes buffer]] [llength [dict get $clock_classes gate]] \
    [llength [dict get $clock_classes register]] [llength [dict get $clock_classes block]] \
    [llength $unknown] [llength $unreached]]
}

set clock_classes [clock_network]

if { $::env(POWER_DESIGN) eq "dem_tile" } {
  foreach copy $::env(POWER_COPIES) saif $::env(POWER_COPY_SAIFS) {
    result $copy $::env(POWER_SCOPE)/$copy $saif
    clock_result $copy
  }
} else {
  result top $::env(POWER_SCOPE) $::env(POWER_SAIF)
  clock_result top
}
