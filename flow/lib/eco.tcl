# The routed block is repaired in place: setup by threshold swaps, which keep
# each cell's footprint, and hold by buffers, which are legalized among the
# locked cells. The nets of every changed cell are then routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# setup
# Swapping a cell to another flavour moved its pin shapes on some cells, which
# left 32 of its nets open on M1 in the tile, so the swaps run only where a
# setup margin is given, and their nets are then routed again with the hold
# buffers' nets.
set swapped {}
global_route -start_incremental
if { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down \
    -skip_last_gasp -repair_tns 100 -verbose
  foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after [[$inst getMaster] getName]
    if { $before eq $after } {
      continue
    }
    regsub {_ASAP7_75t_[A-Z]+$} $before {} before_base
    regsub {_ASAP7_75t_[A-Z]+$} $after {} after_base
    if { $before_base ne $after_base } {
      utl::error FLW 971 "the eco turned [$inst getName] from $before into $after"
    }
    lappend swapped $inst
  }
}
utl::info FLW 973 "eco: [llength $swapped] cells swapped to a faster flavour"

# hold
# Fillers are taken out so that the new buffers find room, and every other
# cell is locked while they are legalized. The detailed route that follows
# goes over the whole die, so the step runs only where a hold margin is given.
set added {}
if { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" } {
  remove_fillers
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
  foreach inst [$block getInsts] {
    if { ![dict exists $masters [$inst getName]] } {
      lappend added $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  utl::info FLW 974 "eco: [llength $added] hold buffers added"
}
if { [llength $added] > 0 } {
  detailed_placement
}
if { [llength $added] + [llength $swapped] > 0 } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]] } {
      $inst setPlacementStatus PLACED
    }
  }
  set touched [dict create]
  foreach inst [concat $added $swapped] {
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
}
# Ending the incremental global route drops the detailed wires of every net
# it holds dirty, the swapped cells' nets too, so it is ended only where new
# buffers are routed anyway.
if { [llength $added] + [llength $swapped] > 0 } {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "after the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
