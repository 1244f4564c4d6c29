add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# tile supply straps
# The top's M8 straps run over the tiles' M6 strap pins, so their offset and
# spacing are read from the first tile as placed.
set block [ord::get_db_block]
set core_bottom [microns [[$block getCoreArea] yMin]]
set strap_pitch $::env(TILE_STRAP_PITCH)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dem_tile" } {
    set tile $inst
    break
  }
}
foreach net {VDD VSS} {
  set lowest {}
  foreach shape [[$tile findITerm $net] getGeometries] {
    lassign $shape layer box
    if { [$layer getName] ne "M6" } {
      continue
    }
    if { $lowest eq "" || [$box yMin] < [$lowest yMin] } {
      set lowest $box
    }
  }
  if { $lowest eq "" } {
    utl::error FLW 930 "dem_tile has no $net strap on M6"
  }
  set centre [expr { [microns [expr { [$lowest yMin] + [$lowest yMax] }]] / 2 }]
  dict set strap_centre $net [expr { fmod($centre - $core_bottom, $strap_pitch) }]
  set strap_width [microns [expr { [$lowest yMax] - [$lowest yMin] }]]
}
set first [expr { [dict get $strap_centre VDD] < [dict get $strap_centre VSS] ? "VDD" : "VSS" }]
set second [expr { $first eq "VDD" ? "VSS" : "VDD" }]
set strap_gap [expr { [dict get $strap_centre $second] - [dict get $strap_centre $first] }]
set starts_with [expr { $first eq "VDD" ? "POWER" : "GROUND" }]

# M8 is as wide as the gap between a tile's two straps allows, up to 1.6 um.
set m8_width [expr { min(1.6, min($strap_gap, $strap_pitch - $strap_gap) - 0.1) }]
set first_offset [dict get $strap_centre $first]

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with $starts_with
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing [expr { $strap_gap - $strap_width }] \
  -pitch $strap_pitch -offset $first_offset
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing [expr { $strap_pitch - 0.288 }] \
  -pitch [expr { 2 * $strap_pitch }] -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr { $strap_gap - $m8_width }] \
  -pitch $strap_pitch -offset $first_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr { $strap_pitch - 1.6 }] \
  -pitch [expr { 2 * $strap_pitch }] -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V7 arrays at the default pitch break the cut spacing rule, and V8 the
# rule for M9, so the cut pitches are set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# Each tile's M6 strap pins take the M7 straps that cross them, and through
# those the M8 straps right above.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name tile -macro -cells dem_tile -voltage_domains CORE -halo $halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}

# table srams
# The SRAM supply pins are M4 stripes under its own obstruction, so a macro
# grid of M5 straps crosses them and reaches the top's M6 straps.
define_pdn_grid -name ram -macro -cells fakeram_256x64 -voltage_domains CORE -halo $halo -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
