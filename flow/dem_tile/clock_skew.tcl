# The active bank is loaded only by the copy from the shadow bank at a swap,
# a register-to-register path with no logic between gates that part at the
# tree's root, and its outputs start the tile's worst setup paths into the
# comparators. Its gate is therefore hung from the tree net nearest ahead of
# its balanced tap by ACTIVE_GATE_ADVANCE ps at SS, which gives the copy hold
# time and the comparators setup time without a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set gate [$block findInst u_table_banks.u_active_gate.u_gate]
if { $gate eq "NULL" } {
  utl::error FLW 931 "no active bank clock gate"
}
set clock_pin [$gate findITerm CLK]
set tap [$clock_pin getNet]
set tap_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]

proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        return $inst
      }
    }
  }
  return NULL
}

set net $tap
set advance 0.0
while { $advance < $::env(ACTIVE_GATE_ADVANCE) } {
  set driver [tree_driver $net]
  if { $driver eq "NULL" } {
    utl::error FLW 932 "the clock tree above the active bank gate ends [format %.1f $advance] ps ahead of its tap"
  }
  set net [[$driver findITerm A] getNet]
  set advance [expr { $tap_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise] }]
}
$clock_pin disconnect
$clock_pin connect $net
utl::info FLW 933 "active bank gate moved from [$tap getName] to [$net getName], [format %.1f $advance] ps ahead at SS"
