# chains, ordered again by clock arrival
# The tree delays the registers that meet the tiles to the tiles' own clock
# latency, so neighbours on a chain stitched by location can be clocked
# 300 ps apart, which no hold repair should have to make up. Each chain keeps
# its flops and is ordered again by arrival in steps of 20 ps, keeping the
# walk within a step, with each synchronizer's first stage again right
# before its second.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# the SI load on a net, across any buffers that repair put in between
proc scan_load { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master] } {
      return $inst
    }
    if { [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} $master] && ![string match scan_out* [$inst getName]] } {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if { $found ne "NULL" } {
        return $found
      }
    }
  }
  return NULL
}

proc chain_members { net } {
  set members {}
  while { 1 } {
    set next [scan_load $net]
    if { $next eq "NULL" } {
      return $members
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

# buffers left with no load once the chain no longer passes through them
proc drop_idle_buffers { block } {
  set dropped 1
  while { $dropped } {
    set dropped 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0) } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $out ne "NULL" } {
        odb::dbNet_destroy $out
      }
      set dropped 1
    }
  }
}

set reordered 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split [lindex [split $entry :] 1] -] first last
  if { $last eq "" } {
    set last $first
  }
  for { set index $first } { $index <= $last } { incr index } {
    set in_buffer [$block findInst "scan_in_${index}_buffer"]
    set out_buffer [$block findInst "scan_out_${index}_buffer"]
    set head [[$in_buffer findITerm Y] getNet]
    set members [chain_members $head]

    set keyed {}
    set position 0
    foreach inst $members {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      lappend keyed [list [expr { int($arrival / 20.0) }] $position $inst]
      incr position
    }
    set ordered {}
    set firsts [dict create]
    foreach inst $members {
      if { [regexp {^(.*)\.first_stage(.*)$} [$inst getName] -> prefix rest] } {
        dict set firsts "$prefix.sync_out$rest" $inst
      }
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $item 2]
      if { [lsearch -exact [dict values $firsts] $inst] >= 0 } {
        continue
      }
      if { [dict exists $firsts [$inst getName]] } {
        lappend ordered [dict get $firsts [$inst getName]]
      }
      lappend ordered $inst
    }
    if { [llength $ordered] != [llength $members] } {
      utl::error FLW 945 "chain $index lost flops while ordered again"
    }

    set net $head
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set tail [$out_buffer findITerm A]
    $tail disconnect
    $tail connect $net
    incr reordered [llength $ordered]
  }
}
drop_idle_buffers $block
utl::info FLW 946 "scan: $reordered flops of the top's own chains ordered by clock arrival"
