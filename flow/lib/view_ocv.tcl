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

# check arcs with and without the derates
set derated [worst_slacks $inputs]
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

set file [open $::env(VIEW_OCV) w]
puts $file "# port, input edge, check, growth of the view's constraint in ps, slack with and without the derates in ps"
set counted 0
dict for {key slack} $derated {
  if { ![dict exists $plain $key] } {
    utl::error FLW 993 "$key is timed with the derates only"
  }
  set growth [expr { [dict get $plain $key] - $slack }]
  if { $growth < -0.05 } {
    utl::error FLW 994 "the derates make $key [format %.2f [expr { -$growth }]] ps easier"
  }
  puts $file [format "%s %.4f %.4f %.4f" $key [expr { max(0.0, $growth) }] $slack [dict get $plain $key]]
  incr counted
}
close $file
if { $counted == 0 } {
  utl::error FLW 995 "no input reaches a register"
}
utl::info FLW 996 "$counted checks of [llength $inputs] inputs measured with and without the derates at $::env(CORNERS)"
