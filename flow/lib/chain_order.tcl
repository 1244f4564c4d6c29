# Chains are stitched by location before the tree exists. Once it is built,
# each chain keeps its flops and ports and is ordered again so that a flop
# rarely shifts into one clocked later than itself, which costs hold buffers
# on SI. The flops are taken leaf net by leaf net, latest leaf first. Leaves
# within one arrival step of CHAIN_ARRIVAL_STEP ps (20 if unset) keep their
# stitching order, so that a chain stays in its own stripe.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc scan_load { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master] } {
      return $inst
    }
    if { [regexp {^(BUF|HB)} $master] } {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if { $found ne "NULL" } {
        return $found
      }
    }
  }
  return NULL
}

# the pin that leads from a net to the output port, across buffers
proc port_path { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [port_path [[$inst findITerm Y] getNet] $port] ne "" } {
      return $iterm
    }
  }
  return ""
}

proc loaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return 1
    }
  }
  return 0
}

# buffers that fed only the old order, and whatever fed only them
proc drop_idle { net } {
  set dropped 0
  while { $net ne "NULL" && ![loaded $net] } {
    set driver NULL
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return $dropped
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
  return $dropped
}

proc second_of { name } {
  if { [regexp {^(.*)\.first_stage(\[[0-9]+\])?\$} $name -> prefix bit] } {
    return "$prefix.sync_out$bit"
  }
  return ""
}

# the flop nearest a port among those near the mean arrival
proc near_mean { flops held port skip } {
  global block_mean
  set box [$port getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach inst $flops {
    set name [$inst getName]
    if { $inst eq $skip || [second_of $name] ne "" || [dict exists $held $name] } {
      continue
    }
    if { abs([get_property [get_pins "$name/CLK"] arrival_max_rise] - $block_mean) > 10.0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set step [expr { [info exists ::env(CHAIN_ARRIVAL_STEP)] ? double($::env(CHAIN_ARRIVAL_STEP)) : 20.0 }]
set all_arrivals {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend all_arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
}
set ::block_mean [expr { [tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals] }]
set reordered 0
set dropped 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split [lindex [split $entry :] 1] -] first last
  if { $last eq "" } {
    set last $first
  }
  for { set index $first } { $index <= $last } { incr index } {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out "scan_out\[$index\]"
    if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
      utl::error FLW 961 "chain $index has no connected scan_in port"
    }

    # chain as stitched
    set members {}
    set net [$scan_in getNet]
    while { [set next [scan_load $net]] ne "NULL" } {
      lappend members $next
      set net [[$next findITerm QN] getNet]
    }
    set tail [port_path $net $scan_out]
    if { [llength $members] == 0 || $tail eq "" } {
      utl::error FLW 962 "chain $index does not reach $scan_out across buffers"
    }

    # leaves by mean arrival
    set arrivals [dict create]
    set first_seen [dict create]
    set position 0
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend arrivals $leaf [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if { ![dict exists $first_seen $leaf] } {
        dict set first_seen $leaf $position
      }
      incr position
    }
    set keyed {}
    set position 0
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set times [dict get $arrivals $leaf]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      lappend keyed [list [expr { -int(floor($mean / $step)) }] [dict get $first_seen $leaf] $position $inst]
      incr position
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]

    # each synchronizer's first stage right before its own second stage
    set named [dict create]
    foreach inst $members {
      regsub {\$.*$} [$inst getName] {} base
      dict set named $base $inst
    }
    set held [dict create]
    foreach inst $members {
      set second [second_of [$inst getName]]
      if { $second ne "" && [dict exists $named $second] } {
        dict set held [[dict get $named $second] getName] $inst
      }
    }
    set firsts [dict values $held]
    set ordered {}
    foreach item $sorted {
      set inst [lindex $item 3]
      if { [lsearch -exact $firsts $inst] >= 0 } {
        continue
      }
      if { [dict exists $held [$inst getName]] } {
        lappend ordered [dict get $held [$inst getName]]
      }
      lappend ordered $inst
    }
    if { [llength $ordered] != [llength $members] } {
      utl::error FLW 963 "chain $index has [llength $ordered] flops ordered of [llength $members]"
    }
    # chain ends
    # The last flop drives scan_out and the first takes scan_in, so both
    # count as port registers, which must sit near the mean clock arrival,
    # while the order would start each chain on its latest leaf and end it
    # on its earliest. The flop nearest each port among those within 10 ps
    # of the mean at SS, and outside any synchronizer, takes that end.
    set tail_flop [near_mean $ordered $held [$block findBTerm $scan_out] {}]
    set head_flop [near_mean $ordered $held $scan_in $tail_flop]
    if { $tail_flop eq "" || $head_flop eq "" } {
      utl::error FLW 966 "chain $index has no two flops within 10 ps of the mean clock arrival"
    }
    set ordered [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $ordered $tail_flop] $head_flop]
    set ordered [concat [list $head_flop] $ordered [list $tail_flop]]

    if { [second_of [[lindex $ordered end] getName]] ne "" } {
      utl::error FLW 964 "chain $index would end on [[lindex $ordered end] getName]"
    }

    # stitch again
    set old_nets [list [$tail getNet]]
    set net [[[lindex $members 0] findITerm SI] getNet]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      if { [$si getNet] ne $net } {
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $net
      }
      set net [[$inst findITerm QN] getNet]
    }
    if { [$tail getNet] ne $net } {
      $tail disconnect
      $tail connect $net
    }
    foreach old $old_nets {
      incr dropped [drop_idle $old]
    }
    incr reordered [llength $ordered]
  }
}
utl::info FLW 965 "scan: $reordered flops ordered by clock leaf and arrival, $dropped idle buffers removed"
