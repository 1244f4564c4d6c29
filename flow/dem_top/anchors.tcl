# The clock tap registers of each channel are fixed beside its tile before
# global placement, because the placer otherwise pulls them up the column
# towards the register file. The pipeline stages between settle around them.
proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc overlaps { box other } {
  return [expr { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] }]
}

proc register_of { prefix } {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string equal -length [string length $prefix] $prefix $name] && [string match SDF* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  return ""
}

# Fix a register at the first free sites of the row that holds y, walking
# away from the row end at x in the given direction (-1 west, 1 east). It
# stays 2.16 um clear of the end, so that an upsize later does not reach the
# end cap.
proc anchor { name x y direction } {
  set block [ord::get_db_block]
  set inst [register_of $name]
  if { $inst eq "" } {
    utl::error FLW 950 "no register $name to anchor"
  }
  set width [[$inst getMaster] getWidth]
  set micron [$block getDbUnitsPerMicron]
  set x [expr { round($x * $micron) }]
  set y [expr { round($y * $micron) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] - 2 * $micron || $x > [$box xMax] + 2 * $micron } {
      continue
    }
    set site [[$row getSite] getWidth]
    set clearance [expr { round(2.16 * $micron) }]
    set start [expr { $direction < 0 ? [$box xMax] - $width - $clearance : [$box xMin] + $clearance }]
    set start [expr { [$box xMin] + $site * (($start - [$box xMin]) / $site) }]
    for { set left $start } { $left >= [$box xMin] && $left + $width <= [$box xMax] } { incr left [expr { $direction * $site }] } {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      set taken 0
      foreach other [$block getInsts] {
        if { $other ne $inst && [$other isPlaced] && [overlaps [$inst getBBox] [$other getBBox]] } {
          set taken 1
          break
        }
      }
      if { !$taken } {
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 951 "no free site for $name near [microns $x] [microns $y]"
}

proc tile_pin_y { tile pin } {
  set box [[$tile findITerm $pin] getBBox]
  return [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "dem_tile" } {
    lappend tiles [list [$inst getName] $inst]
  }
}

# A register that synthesis merged across the channels has no row of its
# own, so it is left to the placer.
set channels [llength $tiles]
set west_registers {}
foreach register {clk_en_row chan_en_row reset_row swap_arm_row} {
  set copies 0
  for { set index 0 } { $index < $channels } { incr index } {
    if { [register_of "g_channel\[$index\].u_pipe.$register"] ne "" } {
      incr copies
    }
  }
  if { $copies == $channels } {
    lappend west_registers $register
  } else {
    utl::warn FLW 953 "$register has $copies copies for $channels channels and is not anchored"
  }
}

set index 0
foreach pair [lsort -dictionary -index 0 $tiles] {
  set tile [lindex $pair 1]
  set box [$tile getBBox]
  set clock_y [tile_pin_y $tile clk_core]
  set row_step 0.27
  set offset 0
  foreach register $west_registers {
    set y [expr { $clock_y + $offset * $row_step }]
    anchor "g_channel\[$index\].u_pipe.$register" [microns [$box xMin]] $y -1
    set offset [expr { $offset >= 0 ? -($offset + 1) : -$offset }]
  }
  anchor "g_channel\[$index\].u_pipe.up_first" [microns [$box xMax]] [tile_pin_y $tile swap_pending] 1
  incr index
}
utl::info FLW 952 "anchored the clock tap registers of $index channels"
