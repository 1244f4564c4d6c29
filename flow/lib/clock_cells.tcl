proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a buffer centred on x y, driving a net named after it
# The net takes a clknet_ prefix, because Verilog keeps nets and instances
# in one name space.
proc clock_buffer { name cell input x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    utl::error FLW 927 "no master $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_structure $inst
  return $inst
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc rise_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# registers behind a clock gate whose enable is constant see no edge here
proc clocked_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if { [string is double -strict $arrival] && abs($arrival) < 1e5 } {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}
