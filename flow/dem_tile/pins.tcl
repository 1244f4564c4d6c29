proc on_track { value layer } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set origin [expr { double($origin) / $micron }]
  set step [expr { double($step) / $micron }]
  return [expr { $origin + $step * round(($value - $origin) / $step) }]
}

proc spread { ports x low high layer } {
  set step [expr { ($high - $low) / [llength $ports] }]
  set y [expr { $low + $step / 2 }]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x [on_track $y $layer]] \
      -force_to_die_boundary
    set y [expr { $y + $step }]
  }
}

proc ports_of { direction patterns } {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [$bterm getIoType] eq $direction && [string match $pattern [$bterm getName]] } {
        lappend matches [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr { double([$die xMax]) / $micron }]
set height [expr { double([$die yMax]) / $micron }]
set middle [on_track [expr { $height / 2 }] M4]

# west edge, north half: table bus and control, from north to south
set north [lreverse [ports_of INPUT {tbl_data* tbl_word* tbl_write tbl_busy swap_arm cost_weight* chan_en clk_en rst_core}]]
spread $north 0 [expr { $middle + 0.5 }] $height M4

# west edge, middle: clock
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle] -force_to_die_boundary

# west edge, south half: samples, then test
set south [lreverse [ports_of INPUT {smp_valid smp_mark smp_data* scan_en scan_in*}]]
spread $south 0 0 [expr { $middle - 0.5 }] M4

# east edge: drives in cell order, then status and test
set east [lreverse [ports_of OUTPUT {drv_unary* drv_binary* swap_pending scan_out*}]]
spread $east $width 0 $height M4

# every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 911 "pins not placed: $missing"
}
