set role $::env(BOUNDARY_ROLE)
set corner $::env(BOUNDARY_CORNER)
set paths_file $::env(BOUNDARY_PATHS)
set count $::env(BOUNDARY_COUNT)

# libraries and netlists
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(BOUNDARY_NETLISTS) {
  read_verilog $netlist
}
if { [catch { link_design dem_top } linked] || !$linked } {
  puts "fail: dem_top does not link"
  exit 1
}
set tiles [get_cells -filter "ref_name == dem_tile" *]
if { [llength $tiles] == 0 } {
  puts "fail: no dem_tile instance"
  exit 1
}

# parasitics
read_spef $::env(BOUNDARY_TOP_SPEF)
if { $role eq "flat" } {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(BOUNDARY_TILE_SPEF)
  }
}

# constraints
read_sdc $::env(BOUNDARY_SDC)

proc slack_text { slack } {
  if { $slack eq "" } {
    return "none"
  }
  return [format %.1f $slack]
}

# The abstract run picks the worst paths that end at a tile's input or pass
# one of its outputs, and writes each as start, tile pin and end.
if { $role eq "abstract" } {
  set inputs {}
  set outputs {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      set direction [get_property $pin direction]
      if { $direction eq "input" && ![get_property $pin is_clock] } {
        lappend inputs $pin
      } elseif { $direction eq "output" } {
        lappend outputs $pin
      }
    }
  }
  set file [open $paths_file w]
  foreach check {setup hold} side {max min} {
    foreach direction {into out} {
      if { $direction eq "into" } {
        set found [find_timing_paths -to $inputs -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
      } else {
        set found [find_timing_paths -through $outputs -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
      }
      foreach path $found {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set crossing $end
        if { $direction eq "out" } {
          foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if { [lsearch -exact $outputs $pin] >= 0 } {
              set crossing [get_full_name $pin]
              break
            }
          }
        }
        puts $file [list $check $direction $start $crossing $end [slack_text [get_property $path slack]]]
      }
    }
  }
  close $file
  exit 0
}

# The flat run times the same start and tile pin, into the tile's own
# registers, and the same tile pin and end out of it. Its lines are
# tab-separated: check, direction, tile pin, the top's end of the path, the
# tile's end, slack with the Liberty view, flat slack.
set file [open $paths_file]
set lines [split [string trim [read $file]] "\n"]
close $file
set result [open $::env(BOUNDARY_OUT) w]
foreach line $lines {
  lassign $line check direction start crossing end slack
  set side [dict get {setup max hold min} $check]
  set start_object [get_pins -quiet $start]
  if { $start_object eq "" } {
    set start_object [get_ports -quiet $start]
  }
  set crossing_object [get_pins -quiet $crossing]
  set end_object [get_pins -quiet $end]
  if { $end_object eq "" } {
    set end_object [get_ports -quiet $end]
  }
  if { $direction eq "into" && $start_object ne "" && $crossing_object ne "" } {
    set found [find_timing_paths -from $start_object -through $crossing_object -path_delay $side -sort_by_slack]
  } elseif { $direction eq "out" && $crossing_object ne "" && $end_object ne "" } {
    set found [find_timing_paths -through $crossing_object -to $end_object -path_delay $side -sort_by_slack]
  } else {
    set found {}
  }
  set outside [expr { $direction eq "into" ? $start : $end }]
  if { [llength $found] > 0 } {
    set path [lindex $found 0]
    set flat [slack_text [get_property $path slack]]
    set inside [get_full_name [get_property $path [expr { $direction eq "into" ? "endpoint" : "startpoint" }]]]
  } else {
    set flat none
    set inside none
  }
  puts $result [join [list $check $direction $crossing $outside $inside $slack $flat] "\t"]
}
close $result
exit 0
