proc upstream_nets { net } {
  set nets [list [$net getName]]
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return $nets
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] } {
      return $nets
    }
    set net [[$inst findITerm A] getNet]
    lappend nets [$net getName]
  }
}

# table srams
# Each SRAM clock pin gets a copy of the leaf buffer of the nearest register
# that hangs below the same net, driven from the same net, so that it is
# clocked with the registers it talks to. Its pin load (25 fF) would slow
# that leaf's registers if it shared their net.
set block [ord::get_db_block]
foreach entry $::sram_clocks {
  lassign $entry name source
  set ram [$block findInst $name]
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if { [lsearch -exact [upstream_nets $leaf] $source] < 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 941 "no register below $source near $name"
  }
  set leaf_driver NULL
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  if { $leaf_driver ne "NULL" && [regexp {^BUF} [[$leaf_driver getMaster] getName]] } {
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clock_sram_*]]
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] clock_sram_$index]
    $copy setLocation [expr { int($px) }] [expr { int($py) }]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf_driver findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_clock_sram_$index]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $pin connect $net
  } else {
    $pin connect $best
  }
  utl::info FLW 942 "$name clock beside [$best getName], [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] um away"
}

source $::env(TOP_FLOW)/clock_trim.tcl
source $::env(TOP_FLOW)/clock_ahb.tcl
source $::env(TOP_FLOW)/clock_chains.tcl
source $::env(PROJECT_FLOW)/cts_repair.tcl
