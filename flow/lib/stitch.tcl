# Chains are stitched by location once the cells are placed. SCAN_CHAINS
# names each clock with the chain indices it owns (clk_core:0-3), and
# SCAN_STRIPE gives the stripe direction and width of the walk (y 2.7 walks
# horizontal stripes, x 5.4 vertical ones).

proc clock_source { net } {
  set seen 0
  while { $net ne "NULL" && $seen < 64 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    incr seen
  }
  return ""
}

proc drop_scan_tie { net } {
  if { $net eq "NULL" || ![string match *_scan_low [$net getName]] } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# Each scan port gets a buffer of its own, placed next to its pin, so that
# no port meets a flop directly.
proc port_buffer { block bterm input output } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master [string map {\[ _ \] {}} [$bterm getName]]_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 911 "no port $name"
  }
  return $bterm
}

set block [ord::get_db_block]
lassign $::env(SCAN_STRIPE) stripe_axis stripe_um
set stripe [expr { round($stripe_um * [$block getDbUnitsPerMicron]) }]

# flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if { $clock eq "" } {
    utl::error FLW 912 "[$inst getName] has no traceable clock port"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $stripe_axis eq "y" } {
    set band [expr { $y / $stripe }]
    set along [expr { $band % 2 ? -$x : $x }]
  } else {
    set band [expr { $x / $stripe }]
    set along [expr { $band % 2 ? -$y : $y }]
  }
  dict lappend flops $clock [list $band $along [$inst getName] $inst]
}

set stitched 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  if { $last eq "" } {
    set last $first
  }
  if { ![dict exists $flops $clock] } {
    utl::error FLW 913 "no flops on clock $clock"
  }
  set walk {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $flops $clock]]]] {
    lappend walk [lindex $item 3]
  }
  dict unset flops $clock

  # A synchronizer's first stage is moved next to its own second stage, so
  # that it feeds nothing else and never ends a chain.
  set seconds [dict create]
  foreach inst $walk {
    if { [regexp {^(.*)\.sync_out(\[[0-9]+\])?\$} [$inst getName] -> prefix bit] } {
      dict set seconds "$prefix.first_stage$bit" [$inst getName]
    }
  }
  set firsts [dict create]
  foreach inst $walk {
    if { [regexp {^(.*\.first_stage(\[[0-9]+\])?)\$} [$inst getName] -> key] && [dict exists $seconds $key] } {
      dict set firsts [dict get $seconds $key] $inst
    }
  }
  set ordered {}
  foreach inst $walk {
    if { [lsearch -exact [dict values $firsts] $inst] >= 0 } {
      continue
    }
    if { [dict exists $firsts [$inst getName]] } {
      lappend ordered [dict get $firsts [$inst getName]]
    }
    lappend ordered $inst
  }

  # cut the walk into equal chains
  set count [expr { $last - $first + 1 }]
  set total [llength $ordered]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set index [expr { $first + $chain }]
    set from [expr { $chain * $total / $count }]
    set to [expr { ($chain + 1) * $total / $count - 1 }]
    set members [lrange $ordered $from $to]
    if { [regexp {\.first_stage} [[lindex $members end] getName]] } {
      utl::error FLW 914 "chain $index would end on [[lindex $members end] getName]"
    }

    set scan_in [port_net $block "scan_in\[$index\]"]
    set port [$scan_in getNet]
    if { $port eq "NULL" } {
      set port [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $port
    }
    set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    port_buffer $block $scan_in $port $net
    foreach inst $members {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      drop_scan_tie $old
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
    }

    # the port's tie-off from the netlist gives way to the chain's end
    set scan_out [port_net $block "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if { $old ne "NULL" } {
      $scan_out disconnect
      set others 0
      foreach iterm [$old getITerms] {
        if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          odb::dbInst_destroy [$iterm getInst]
        } else {
          incr others
        }
      }
      if { $others == 0 && [llength [$old getBTerms]] == 0 } {
        odb::dbNet_destroy $old
      }
    }
    set port [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $port
    port_buffer $block $scan_out $net $port
    utl::info FLW 915 "scan chain $index on $clock: [llength $members] flops"
    incr stitched [llength $members]
  }
}
if { [dict size $flops] > 0 } {
  utl::error FLW 916 "flops on clocks without chains: [dict keys $flops]"
}
utl::info FLW 917 "scan: $stitched flops stitched"
global_connect
