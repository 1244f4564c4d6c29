# Each input is counted from its clock's edge at the block's pin, as the
# view counts it, in place of the budget's reference register.
if { ![info exists ::clock_arrival::referenced] } {
  utl::error FLW 990 "the constraints hold no input delay with a reference register"
}
set inputs {}
dict for {pin clocks} $::clock_arrival::referenced {
  set port [sta::get_full_name $pin]
  foreach key [dict keys $clocks] {
    lassign [split $key ,] clock edge
    if { $edge ne "rise" } {
      utl::error FLW 991 "$port is counted from a falling edge of $clock"
    }
    set_input_delay -clock $clock 0 -min [get_ports $port]
    set_input_delay -clock $clock 0 -max [get_ports $port]
    lappend inputs $port
  }
}

# Inputs without a reference register, such as the resets, which only a
# maximum delay bounds, are timed as the constraints give them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name ni $inputs && $name ni $clock_ports } {
    lappend inputs $name
  }
}
set inputs [lsort -unique $inputs]
if { [llength $inputs] == 0 } {
  utl::error FLW 992 "no input to time"
}

proc worst_slacks { inputs } {
  set found [dict create]
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check side} {hold min setup max} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side]
        if { [llength $paths] == 0 } {
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
          continue
        }
        dict set found "$port $edge $check" $slack
      }
    }
  }
  return $found
}

# check arcs
# write_timing_model gives each check one figure, timed with the derates
# left out and an ideal edge at the input, where the top's long wires bring
# edges of 20 to 280 ps to the tile's pins at SS (release 1.1). Each check is timed again
# with the derates at a range of input transitions, and the view gets a table
# over the constrained pin's transition, grown from its own figure by the
# slack that each transition and the derates take.
set transitions {0 20 50 100 200 400}
set derated {}
foreach transition $transitions {
  set_input_transition $transition [get_ports $inputs]
  lappend derated [worst_slacks $inputs]
}
set_input_transition 0 [get_ports $inputs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach cell [get_lib_cells -quiet */fakeram_256x64] {
  set_timing_derate -early 1.0 -cell_delay $cell
  set_timing_derate -late 1.0 -cell_delay $cell
}
set plain [worst_slacks $inputs]
if { [dict size $plain] != [dict size [lindex $derated 0]] } {
  utl::error FLW 993 "[dict size $plain] checks timed without the derates, [dict size [lindex $derated 0]] with them"
}

set file [open $::env(VIEW_OCV) w]
puts $file "# port, input edge, check, growth of the view's constraint in ps at each input transition; port, output edge, shortest, spread, longest and shortest arrival in ps"
puts $file "transitions $transitions"
set counted 0
dict for {key slack} $plain {
  set growths {}
  foreach slacks $derated {
    if { ![dict exists $slacks $key] } {
      utl::error FLW 993 "$key is timed without the derates only"
    }
    lappend growths [format %.4f [expr { $slack - [dict get $slacks $key] }]]
  }
  if { [lindex $growths 0] < -0.05 } {
    utl::error FLW 994 "the derates make $key [format %.2f [expr { -[lindex $growths 0] }]] ps easier"
  }
  puts $file "$key $growths"
  incr counted
}
if { $counted == 0 } {
  utl::error FLW 995 "no input reaches a register"
}

# shortest paths to the outputs
# write_timing_model gives each output one clock-to-output arc, from its
# longest path, which the top then reads for hold too. The view gets a second
# arc shorter by the spread between the longest and the shortest path, both
# without the derates. Paths from the inputs are left out, as the view leaves
# them out.
set_false_path -from [get_ports $inputs]
set outputs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set longest [find_timing_paths -${edge}_to $port -path_delay max]
    if { [llength $longest] == 0 } {
      continue
    }
    set late [get_property [lindex [get_property [lindex $longest 0] points] end] arrival]
    set shortest [find_timing_paths -${edge}_to $port -path_delay min]
    if { [llength $shortest] == 0 } {
      utl::error FLW 997 "$name $edge has a longest path and no shortest one"
    }
    set early [get_property [lindex [get_property [lindex $shortest 0] points] end] arrival]
    if { $early > $late + 0.05 } {
      utl::error FLW 998 "the shortest path to $name $edge is longer than the longest"
    }
    puts $file [format "%s %s shortest %.4f %.4f %.4f" $name $edge [expr { max(0.0, $late - $early) }] $late $early]
    incr outputs
  }
}
close $file
utl::info FLW 996 "$counted checks of [llength $inputs] inputs timed with and without the derates, with the derates at [llength $transitions] input transitions, shortest paths to $outputs output edges, at $::env(CORNERS)"
