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
set slower [dict create]
foreach pair [equal_master_pairs $::env(PLATFORM_DIR)/lef] {
  lassign $pair slow fast
  dict lappend faster $slow $fast
  dict lappend slower $fast $slow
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

}
utl::info FLW 973 "eco: [llength $swapped] cells swapped to a faster flavour"

# slew
# The flow adds hold buffers at global route after its last slew repair, and
# a few of them drive nets across a tile: at top_route_4 three BUFx2 cells
# reached 387 ps at SS against the kit's 320 ps limit, and the parasitics
# read here gave the same slews as sign-off's. Each driver over
# ECO_SLEW_LIMIT (ps) gets the first faster twin that brings it under, as
# long as the hold slack through it stays at least ECO_HOLD_SWAP_MARGIN or,
# if it was less, no worse. Only the functional constraints are read here:
# the three buffers of top_route_4 lie on scan inputs of a tile, untimed in
# that mode, and had over 100 ps of hold in shift mode after the swap (run
# top_eco_1).
proc eco_slew { pin } {
  set slew [get_property $pin slew_max]
  return [expr { $slew eq "" ? 0.0 : $slew }]
}

# the worst slack of the paths through a pin, in ps
proc eco_slack { pin min_max } {
  set worst 1e30
  foreach path_end [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path_end slack]) }]
  }
  return $worst
}

set hold_floor_margin [expr { [info exists ::env(ECO_HOLD_SWAP_MARGIN)] && $::env(ECO_HOLD_SWAP_MARGIN) ne "" ? $::env(ECO_HOLD_SWAP_MARGIN) : 0.0 }]
set slew_swapped {}
if { [info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne "" } {
  set limit $::env(ECO_SLEW_LIMIT)
  set over {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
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
    set hold_before [eco_slack $pin min]
    set chosen {}
    if { [dict exists $faster $before] } {
      foreach candidate [dict get $faster $before] {
        replace_cell $cell $candidate
        if { [eco_slew $pin] <= $limit && [eco_slack $pin min] >= min($hold_before, $hold_floor_margin) } {
          set chosen $candidate
          break
        }
      }
    }
    if { $chosen eq {} } {
      replace_cell $cell $before
      utl::warn FLW 965 "eco: no faster twin brings [get_full_name $pin] under [format %.0f $limit] ps ([format %.1f $slew_before] ps) and keeps its hold"
      continue
    }
    lappend slew_swapped $inst
    set hold_after [eco_slack $pin min]
    set hold_text [expr { $hold_before > 1e29 ? "no constrained path through it" : "hold through it [format %.1f $hold_before] -> [format %.1f $hold_after] ps" }]
    utl::info FLW 966 "eco: [get_full_name $pin] $before -> $chosen, slew [format %.1f $slew_before] -> [format %.1f [eco_slew $pin]] ps, $hold_text"
  }
}
utl::info FLW 967 "eco: [llength $slew_swapped] drivers swapped to a faster flavour for slew"

# hold by swaps
# Each round takes the worst hold path under ECO_HOLD_SWAP_MARGIN, tries the
# slower twins of every cell between its launching register and its
# endpoint, and keeps the swap that gains most at the endpoint, as long as
# the setup slack through the cell stays at least the setup margin and its
# slew within the limit.
set hold_swapped {}
if { [info exists ::env(ECO_HOLD_SWAP_MARGIN)] && $::env(ECO_HOLD_SWAP_MARGIN) ne "" } {
  set setup_floor [expr { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : 0.0 }]
  set slew_limit [expr { [info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne "" ? $::env(ECO_SLEW_LIMIT) : 1e30 }]
  set hold_refused {}
  for { set round 1 } { $round <= 100 } { incr round } {
    set path_ends [find_timing_paths -path_delay min -group_path_count 1 -slack_max $::env(ECO_HOLD_SWAP_MARGIN)]
    if { [llength $path_ends] == 0 } {
      break
    }
    set pins [[[lindex $path_ends 0] path] pins]
    set endpoint [lindex $pins 0]
    set start_slack [eco_slack $endpoint min]

    set best {}
    set best_gain 0.0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        break
      }
      set master [[$inst getMaster] getName]
      if { ![dict exists $slower $master] || $inst in $hold_refused } {
        continue
      }
      set cell [sta::Pin_instance $pin]
      foreach candidate [dict get $slower $master] {
        replace_cell $cell $candidate
        set gain [expr { [eco_slack $endpoint min] - $start_slack }]
        set fits [expr { [eco_slack $pin max] >= $setup_floor && [eco_slew $pin] <= $slew_limit }]
        replace_cell $cell $master
        if { $fits && $gain > $best_gain } {
          set best [list $cell $inst $master $candidate]
          set best_gain $gain
        }
      }
    }
    if { $best eq {} } {
      utl::warn FLW 962 "eco: no slower twin gains hold on the path to [get_full_name $endpoint] ([format %.1f $start_slack] ps)"
      break
    }
    lassign $best cell inst master candidate
    replace_cell $cell $candidate
    if { [worst_slack -max] < min($setup_floor, 0.0) } {
      replace_cell $cell $master
      lappend hold_refused $inst
      continue
    }
    if { $inst ni $hold_swapped } {
      lappend hold_swapped $inst
    }
    utl::info FLW 963 "eco: [get_full_name $endpoint] hold [format %.1f $start_slack] -> [format %.1f [eco_slack $endpoint min]] ps by [$inst getName] $master -> $candidate"
  }
}
utl::info FLW 968 "eco: [llength $hold_swapped] cells swapped to a slower flavour for hold"

# Every swap stays between masters whose abstracts are equal.
foreach inst [lsort -unique [concat $swapped $slew_swapped $hold_swapped]] {
  set before [dict get $masters [$inst getName]]
  set after [[$inst getMaster] getName]
  set twins [concat [expr { [dict exists $faster $before] ? [dict get $faster $before] : {} }] \
    [expr { [dict exists $slower $before] ? [dict get $slower $before] : {} }]]
  if { $after ne $before && $after ni $twins } {
    utl::error FLW 971 "the eco turned [$inst getName] from $before into $after, whose abstract differs"
  }
  utl::info FLW 978 "eco: [$inst getName] $before -> $after"
}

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

# a net's wire as its opcodes and operands, to tell kept wiring from new
proc net_wiring { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set words {}
  for { set i 0 } { $i < [$wire count] } { incr i } {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  return $words
}

# hold
# Hold buffers are added on the routed database and legalized with every old
# cell locked. Each new buffer keeps one free site on either side while it is
# legalized, since an old access via next to its pins would otherwise break
# M1 spacing against a wire that the bounded route does not move. Only the
# nets of new or resized cells lose their wires (flow/lib/eco_route.tcl).
set added {}
set touched [dict create]
if { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" } {
  set wiring [dict create]
  set placed [dict create]
  foreach net [$block getNets] {
    dict set wiring [$net getName] [net_wiring $net]
  }
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose

  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed $name] } {
      lappend added $inst
    } elseif { [[$inst getMaster] getName] ne [lindex [dict get $placed $name] 0] } {
      lappend resized $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  utl::info FLW 974 "eco: [llength $added] hold buffers added, [llength $resized] cells resized"

  if { [llength $added] > 0 } {
    set proposed [dict create]
    foreach inst $added {
      dict set proposed [$inst getName] [$inst getLocation]
    }
    set_placement_padding -instances [lmap inst $added { $inst getName }] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [lmap inst $added { $inst getName }] -left 0 -right 0
    set moved 0
    foreach inst $added {
      lassign [dict get $proposed [$inst getName]] x y
      lassign [$inst getLocation] legal_x legal_y
      set moved [expr { max($moved, abs($legal_x - $x) + abs($legal_y - $y)) }]
    }
    utl::info FLW 969 "eco: hold buffers moved at most [format %.2f [expr { $moved / double([$block getDbUnitsPerMicron]) }]] um to legal sites"
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]] } {
      $inst setPlacementStatus PLACED
    }
  }
  set shifted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [$inst getLocation] ne [lindex [dict get $placed $name] 1] } {
      lappend shifted $name
    }
  }
  utl::info FLW 972 "eco: [llength $shifted] old cells moved"
  foreach name $shifted {
    utl::warn FLW 979 "eco: $name moved"
  }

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
  if { [dict size $touched] > 0 } {
    source $::env(PROJECT_FLOW)/eco_route.tcl
  }
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc

# The new wiring is extracted, so that the slack after the eco is read as
# the one before, from extracted parasitics.
if { [dict size $touched] > 0 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
  read_spef $::env(OBJECTS_DIR)/eco.spef
}

puts "after the eco"
report_worst_slack -max
report_worst_slack -min
report_tns
