set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set failures {}

proc finish { line } {
  set summary [open $::out/summary.txt w]
  puts $summary $line
  puts $line
  foreach failure $::failures {
    puts $summary "fail $failure"
    puts "fail $failure"
  }
  close $summary
  exit [expr { [llength $::failures] > 0 }]
}

# libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if { [catch { link_design dem_top } linked] || !$linked } {
  lappend failures "link of dem_top"
  finish "$mode $corner: no timing"
}

# Physical-only cells have no Liberty and link as black boxes when a netlist
# keeps them. Any other black box is a missing module or library, and the
# tile itself must link from its netlist, never as a black box.
set references {}
foreach inst [get_cells -hierarchical *] {
  if { ![get_property $inst is_hierarchical] } {
    dict lappend references [get_property $inst ref_name] [get_full_name $inst]
  }
}
set black_boxes {}
dict for {cell instances} $references {
  if { [llength [get_lib_cells -quiet */$cell]] > 0 } {
    continue
  }
  if { ![string match {TAPCELL_*} $cell] && ![string match {FILLER*} $cell] && ![string match {DECAP*} $cell] } {
    lappend black_boxes {*}$instances
  }
}
if { [llength $black_boxes] > 0 } {
  lappend failures "[llength $black_boxes] black boxes, first [lindex $black_boxes 0]"
}
set tiles [get_cells -filter "ref_name == dem_tile" *]
if { [llength $tiles] == 0 } {
  lappend failures "no dem_tile instance in dem_top"
}
if { [llength $failures] > 0 } {
  finish "$mode $corner: no timing"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# constraints
# The top's port budgets count from the mean clock arrival at its own
# registers, as in the sign-off run, where tiles and SRAMs are macros. The
# helper that the SDC sources finds macros only in a database, so the
# registers inside the tiles and the SRAMs are hidden from it while the SDC
# is read.
set tile_prefixes {}
foreach tile $tiles {
  lappend tile_prefixes "[get_full_name $tile]/"
}
proc inside_tile { name } {
  foreach prefix $::tile_prefixes {
    if { [string first $prefix $name] == 0 } {
      return 1
    }
  }
  return 0
}
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers { args } {
  set found [all_registers_flat {*}$args]
  if { "-clock_pins" ni $args } {
    return $found
  }
  set own {}
  foreach pin $found {
    if { ![inside_tile [get_full_name $pin]] && ![get_property [$pin instance] is_memory] } {
      lappend own $pin
    }
  }
  return $own
}
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers
set_propagated_clock [all_clocks]

# annotation
# A driver without loads (an unused input port, a dummy load of the clock
# tree) has no wire to extract, so only drivers with loads count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match {Found *} $name] } {
    continue
  }
  set net [get_nets -quiet $name]
  set pin [get_pins -quiet $name]
  if { $net eq "" && $pin ne "" } {
    set net [get_nets -of_objects $pin]
  }
  set loads {}
  if { $net ni {"" NULL} } {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if { [llength $loads] > 0 } {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
set report [open $out/annotation.txt w]
puts $report $annotation
puts $report "unloaded: $unloaded"
close $report
if { [llength $unannotated] > 0 } {
  lappend failures "[llength $unannotated] unannotated nets, first [lindex $unannotated 0]"
}

# whole design
set figures {}
foreach check {setup hold} side {max min} {
  dict set figures $check wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  dict set figures $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures $check violations [sta::endpoint_violation_count $side]
}

# paths across the tile boundary
set tile_registers {}
set top_registers {}
foreach inst [all_registers -cells] {
  if { [inside_tile [get_full_name $inst]] } {
    lappend tile_registers $inst
  } else {
    lappend top_registers $inst
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
set top_inputs [concat $top_registers [delete_from_list [all_inputs] $clock_ports]]
set top_outputs [concat $top_registers [all_outputs]]
set groups [dict create \
  "top to tile" [list $top_inputs $tile_registers] \
  "tile to top" [list $tile_registers $top_outputs] \
  "inside tile" [list $tile_registers $tile_registers]]

set report [open $out/paths.txt w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $report "port budgets of $clock count from $pin"
}
puts $report ""
set format {-format full_clock_expanded -fields {slew capacitance input_pin net} -digits 1}
sta::parse_report_path_options report_checks format full 0
foreach check {setup hold} side {max min} {
  puts $report "whole design $check"
  sta::redirect_string_begin
  sta::report_path_ends [find_timing_paths -path_delay $side -sort_by_slack]
  puts $report [sta::redirect_string_end]
}
dict for {group ends} $groups {
  lassign $ends from to
  set paths [find_timing_paths -from $from -to $to -path_delay min_max -sort_by_slack]
  foreach check {setup hold} side {max min} {
    dict set figures $group $check none
    foreach path $paths {
      if { [$path min_max] eq $side } {
        dict set figures $group $check [get_property $path slack]
        puts $report "$group $check"
        sta::redirect_string_begin
        sta::report_path_ends [list $path]
        puts $report [sta::redirect_string_end]
        break
      }
    }
    if { [dict get $figures $group $check] eq "none" } {
      lappend failures "no $check path $group"
    }
  }
}
close $report

# verdict
foreach check {setup hold} {
  if { [dict get $figures $check wns] < 0 } {
    lappend failures "$check slack below zero"
  }
}
set line "$mode $corner:"
foreach check {setup hold} {
  append line [format " %s %.1f ps (TNS %.1f, %d failing)," $check \
    [dict get $figures $check wns] [dict get $figures $check tns] [dict get $figures $check violations]]
}
append line " setup/hold"
foreach group [dict keys $groups] {
  set slacks {}
  foreach check {setup hold} {
    set slack [dict get $figures $group $check]
    lappend slacks [expr { $slack eq "none" ? $slack : [format %.1f $slack] }]
  }
  append line " $group [join $slacks /],"
}
append line " unannotated [llength $unannotated]"
finish $line
