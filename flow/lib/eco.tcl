# The routed block is repaired in place: setup by threshold swaps between
# masters with equal abstracts, which leave every wire as it is, and hold by
# buffers, whose nets alone lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW)/equal_masters.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# equal abstracts
set faster [dict create]
foreach pair [equal_master_pairs $::env(PLATFORM_DIR)/lef] {
  lassign $pair slow fast
  dict lappend faster $slow $fast
}
utl::info FLW 970 "eco: [dict size $faster] masters have a faster twin with equal pins and obstructions"

# setup
# Each round takes the worst path, tries the next faster twin of every cell
# between its launching register and its endpoint, and keeps the swap that
# gains most at the endpoint, unless it breaks hold. Swaps keep every wire,
# so the extracted parasitics stay valid throughout.
set swapped {}
set refused {}
if { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" } {
  set hold_floor [expr { min(0.0, [worst_slack -min]) }]
  for { set round 1 } { $round <= 200 } { incr round } {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]
    if { [llength $path_ends] == 0 } {
      break
    }
    set pins [[[lindex $path_ends 0] path] pins]
    set endpoint [lindex $pins 0]
    set start_slack [get_property $endpoint slack_max]

    set best {}
    set best_gain 0.0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [dict exists $faster $master] && $inst ni $refused } {
        set cell [sta::Pin_instance $pin]
        replace_cell $cell [lindex [dict get $faster $master] 0]
        set gain [expr { [get_property $endpoint slack_max] - $start_slack }]
        replace_cell $cell $master
        if { $gain > $best_gain } {
          set best [list $cell $inst $master]
          set best_gain $gain
        }
      }
      if { [[$inst getMaster] isSequential] } {
        break
      }
    }
    if { $best eq {} } {
      utl::warn FLW 977 "eco: no swap gains on the path to [get_full_name $endpoint]"
      break
    }

    lassign $best cell inst master
    replace_cell $cell [lindex [dict get $faster $master] 0]
    if { [worst_slack -min] < $hold_floor } {
      replace_cell $cell $master
      lappend refused $inst
      continue
    }
    if { $inst ni $swapped } {
      lappend swapped $inst
    }
  }

  foreach inst $swapped {
    set before [dict get $masters [$inst getName]]
    set after [[$inst getMaster] getName]
    if { $after ni [dict get $faster $before] } {
      utl::error FLW 971 "the eco turned [$inst getName] from $before into $after, whose abstract differs"
    }
    utl::info FLW 978 "eco: [$inst getName] $before -> $after"
  }
}
utl::info FLW 973 "eco: [llength $swapped] cells swapped to a faster flavour"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
utl::info FLW 976 "eco: $slvt of $cells cells are slvt ([format %.2f [expr { 100.0 * $slvt / $cells }]]%)"

# slew
# The flow adds hold buffers at global route after its last slew repair, and
# a few of them drive nets across a tile: at top_route_4 three such BUFx2
# cells reached 387 ps at SS against the kit's 320 ps limit. Every driver
# whose output slew at any corner exceeds ECO_SLEW_LIMIT (ps, the limit less
# a margin for the extraction) gets the next stronger master of its kind and
# Vt, the first that brings it under, unless its input's driver then goes
# over. The sized cells are legalized and their nets routed again with the
# hold buffers' below.
proc eco_stronger_masters { master dont_use } {
  if { ![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive - vt] } {
    return {}
  }
  set candidates {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_${vt}] {
    set name [get_name $cell]
    if { ![regexp "^${kind}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name -> other -] || $other <= $drive } {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred && $name ni [lmap c $candidates { lindex $c 1 }] } {
      lappend candidates [list $other $name]
    }
  }
  return [lmap c [lsort -integer -index 0 $candidates] { lindex $c 1 }]
}

proc eco_slew { pin } {
  set slew [get_property $pin slew_max]
  return [expr { $slew eq "" ? 0.0 : $slew }]
}

proc eco_output_pins { cell } {
  return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

# Sizing and hold buffers are edits inside one incremental global route.
set slew_given [expr { [info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne "" }]
set hold_given [expr { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" }]
if { $slew_given || $hold_given } {
  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental
}

set resized {}
if { $slew_given } {
  set limit $::env(ECO_SLEW_LIMIT)
  set over {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    foreach pin [eco_output_pins $cell] {
      if { [eco_slew $pin] > $limit } {
        lappend over [list $cell $inst $pin]
      }
    }
  }
  utl::info FLW 964 "eco: [llength $over] driver pins over [format %.0f $limit] ps of slew"
  foreach item $over {
    lassign $item cell inst pin
    set before [[$inst getMaster] getName]
    set slew_before [eco_slew $pin]
    # the drivers of the cell's inputs, which see a larger load
    set inputs {}
    foreach in [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $in]
      if { $net ne "" } {
        foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend inputs $other
        }
      }
    }
    set chosen {}
    foreach candidate [eco_stronger_masters $before $::env(DONT_USE_CELLS)] {
      replace_cell $cell $candidate
      set ok [expr { [eco_slew $pin] <= $limit }]
      foreach other $inputs {
        if { [eco_slew $other] > $limit } {
          set ok 0
        }
      }
      if { $ok } {
        set chosen $candidate
        break
      }
    }
    if { $chosen eq {} } {
      replace_cell $cell $before
      utl::warn FLW 965 "eco: no stronger master brings [get_full_name $pin] under [format %.0f $limit] ps ([format %.1f $slew_before] ps)"
      continue
    }
    lappend resized $inst
    utl::info FLW 966 "eco: [get_full_name $pin] $before -> $chosen, slew [format %.1f $slew_before] -> [format %.1f [eco_slew $pin]] ps"
  }
}
utl::info FLW 967 "eco: [llength $resized] drivers sized up for slew"

# hold
# Every other cell is locked during legalization, and only the nets of the
# new buffers and the sized cells lose their wires. The detailed router still
# takes pin access and a first pass over the whole die, which on the tile
# took more than 20 minutes on two threads for one buffer, so hold buffers
# are added only where a margin is given.
set added {}
if { $slew_given || $hold_given } {
  if { $hold_given } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $masters [$inst getName]] } {
      lappend added $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" && $inst ni $resized } {
      $inst setPlacementStatus LOCKED
    }
  }
  utl::info FLW 974 "eco: [llength $added] hold buffers added"

  if { [llength $added] + [llength $resized] > 0 } {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]] } {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 975 "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  if { [llength $added] + [llength $resized] > 0 } {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

puts "after the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
