source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc check { passed text } {
  global failures
  if { $passed } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns { value } {
  global micron
  return [expr { double($value) / $micron }]
}

# targets
set start_utilization 52.0
set aspect 2.0
set height_pitch 5.4
set top_layer M6
set supply_layer M6

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set steps [expr { $height / $height_pitch }]
check [expr { abs($steps - round($steps)) < 1e-4 }] [format "height %.3f um is %g strap pitches of %.1f um" $height $steps $height_pitch]
check [expr { abs($width / $height - $aspect) <= 0.1 * $aspect }] [format "aspect %.3f against %.1f:1 (10%%)" [expr { $width / $height }] $aspect]

# utilization
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
regexp {Chip area for module '[^']*': ([0-9.]+)} [read $stat] -> synthesized
close $stat
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set start [expr { 100.0 * $synthesized / $core_area }]
check [expr { abs($start - $start_utilization) <= 0.5 }] [format "start utilization %.1f%% (%.0f um2 synthesized) against %.0f%%" $start $synthesized $start_utilization]
set placed 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set placed [expr { $placed + [microns [$box getDX]] * [microns [$box getDY]] }]
}
puts [format "note  placed utilization %.1f%% (%.0f um2 in %d instances)" [expr { 100.0 * $placed / $core_area }] $placed [llength [$block getInsts]]]

# pins
set west {}
set east {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set side [expr { [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "other" }]
  if { [$bterm getIoType] eq "INPUT" && $side eq "west" } {
    lappend west [$bterm getName]
  } elseif { [$bterm getIoType] eq "OUTPUT" && $side eq "east" } {
    lappend east [$bterm getName]
  } else {
    lappend misplaced [$bterm getName]
  }
  if { [$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel] } {
    lappend misplaced "[$bterm getName] on $layer"
  }
}
check [expr { [llength $misplaced] == 0 }] "[llength $west] inputs on the west edge, [llength $east] outputs on the east edge [lrange $misplaced 0 4]"
set clock [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set middle [microns [expr { ([$clock yMin] + [$clock yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2 }]]
check [expr { [lsearch $west clk_core] >= 0 && abs($middle) <= 0.5 }] [format "clk_core on the west edge, %.3f um from its middle" $middle]

# routing layers
check [expr { $::env(MAX_ROUTING_LAYER) eq $top_layer }] "flow routes signals up to $::env(MAX_ROUTING_LAYER), the tile's top layer is $top_layer"
set supply_pins {}
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel] } {
        incr high_wires
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
check [expr { $supply_pins eq $supply_layer }] "supply pins on [join $supply_pins {, }] against $supply_layer"
check [expr { $high_wires == 0 }] "$high_wires supply wires above $top_layer"

# scan
proc driving_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain {}
set flops 0
set loose_enables {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend plain [$inst getName]
  } elseif { [string match SDF* $master] } {
    incr flops
    if { [driving_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
      lappend loose_enables [$inst getName]/SE
    }
  } elseif { [string match ICG* $master] } {
    incr gates
    if { [driving_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
      lappend loose_enables [$inst getName]/SE
    }
  }
}
check [expr { [llength $plain] == 0 && $flops > 0 }] "$flops scan flops, [llength $plain] plain flops or latches [lrange $plain 0 4]"
check [expr { [llength $loose_enables] == 0 }] "$gates clock gates and the scan flops take scan_en, [llength $loose_enables] do not [lrange $loose_enables 0 4]"

# chains
# Each chain is followed from its input port through SI and QN, across any
# buffers, to its output port.
proc scan_loads { net } {
  set loads {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend loads $inst
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more more_ports
      lappend loads {*}$more
      lappend ports {*}$more_ports
    }
  }
  return [list $loads $ports]
}

set max_chain [expr { [info exists ::env(MAX_CHAIN)] ? $::env(MAX_CHAIN) : 600 }]
set chained [dict create]
set chain_faults {}
set chains 0
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] { list [$b getName] $b }]] {
  lassign $bterm name bterm
  if { ![regexp {^scan_in\[([0-9]+)\]$} $name -> index] || [$bterm getNet] eq "NULL" } {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set last ""
  while { 1 } {
    lassign [scan_loads $net] loads ports
    if { [llength $loads] == 0 && $ports eq [list "scan_out\[$index\]"] } {
      break
    }
    if { [llength $loads] != 1 } {
      lappend chain_faults "chain $index breaks after $length flops ([llength $loads] SI loads, ports $ports)"
      break
    }
    set flop [lindex $loads 0]
    if { [dict exists $chained [$flop getName]] } {
      lappend chain_faults "chain $index meets [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $index
    incr length
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  if { $length > $max_chain } {
    lappend chain_faults "chain $index has $length flops"
  }
  if { [regexp {\.first_stage} $last] } {
    lappend chain_faults "chain $index ends on $last"
  }
  puts "note  chain $index: $length flops"
}
check [expr { $chains > 0 && [llength $chain_faults] == 0 }] "$chains chains of at most $max_chain flops, none ending on a synchronizer's first stage [lrange $chain_faults 0 3]"
check [expr { [dict size $chained] == $flops }] "[dict size $chained] of $flops scan flops on a chain"

if { $failures } {
  utl::error FLW 930 "$failures floorplan checks failed on [file tail $::env(CHECK_ODB)]"
}
