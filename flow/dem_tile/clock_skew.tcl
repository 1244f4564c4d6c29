# The active bank is loaded only by the copy from the shadow bank at a swap,
# a register-to-register path with no logic between gates that part at the
# tree's root, and its outputs start the tile's worst setup paths into the
# comparators. Its gate is therefore hung from the first tree net at least
# ACTIVE_GATE_ADVANCE_TAP ps at SS ahead of its balanced tap, which gives the
# copy hold time and the comparators setup time without a buffer.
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
while { $advance < $::env(ACTIVE_GATE_ADVANCE_TAP) } {
  set driver [tree_driver $net]
  if { $driver eq "NULL" } {
    utl::error FLW 932 "the clock tree above the active bank gate ends [format %.1f $advance] ps ahead of its tap"
  }
  set net [[$driver findITerm A] getNet]
  set advance [expr { $tap_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise] }]
}
$clock_pin disconnect
$clock_pin connect $net

# The active bank's port registers must stay within 5% of the period of the
# mean clock arrival, which the earlier bank also moves: 59.7 ps ahead, one
# of them was 51.1 ps early at SS. Delay stages trim the advance back to at
# most ACTIVE_GATE_ADVANCE.
set stages 0
set stage_cells {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
while { $advance > $::env(ACTIVE_GATE_ADVANCE) } {
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $stage_cells 0]] clock_active_delay_$stages]
  lassign [$gate getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_clock_active_delay_$stages]
  $output setSigType CLOCK
  [$stage findITerm A] connect [$clock_pin getNet]
  [$stage findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  incr stages

  # the fastest stage that trims enough
  foreach cell $stage_cells {
    $stage swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set advance [expr { $tap_arrival - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] }]
    if { $advance <= $::env(ACTIVE_GATE_ADVANCE) } {
      break
    }
  }
}
utl::info FLW 933 "active bank gate moved from [$tap getName] to [$net getName] behind $stages delay stages, [format %.1f $advance] ps ahead at SS"
