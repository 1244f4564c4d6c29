set ::clock_root_cell BUFx16f_ASAP7_75t_R
set ::clock_trunk_cell BUFx12f_ASAP7_75t_R
set ::clock_tap_cell BUFx12f_ASAP7_75t_R
set ::clock_band_cell BUFx16f_ASAP7_75t_R
set ::clock_port_cell BUFx4_ASAP7_75t_R
set ::clock_delay_cell BUFx2_ASAP7_75t_R
set ::clock_delay_stages 5
set ::clock_leaf_cells {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# longest unbuffered run of a spine, in um
set ::clock_run_length 65
set ::clock_structure {}
source $::env(PROJECT_FLOW)/clock_cells.tcl

proc compare_north_first { a b } {
  return [expr { [lindex [$b getLocation] 1] - [lindex [$a getLocation] 1] }]
}

proc tile_instances { block } {
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "dem_tile" } {
      lappend tiles $inst
    }
  }
  return $tiles
}

proc is_clock_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] }]
}

# the buffers whose nets the tree builder takes as roots
proc is_tap { inst } {
  return [regexp {^clock_(tap|port)_[a-z]+(_[0-9]+)?$} [$inst getName]]
}

# a straight run from x0 y0 to a buffer at x y, with repeaters spaced evenly
# so that no stretch is longer than the run length
proc clock_run { name cell input x0 y0 x y } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr { abs($x - $x0) + abs($y - $y0) }]
  set parts [expr { int(ceil($length / double($::clock_run_length * $micron))) }]
  for { set part 1 } { $part < $parts } { incr part } {
    set fraction [expr { double($part) / $parts }]
    set repeater [clock_buffer ${name}_repeater_$part $::clock_trunk_cell $input \
      [expr { $x0 + ($x - $x0) * $fraction }] [expr { $y0 + ($y - $y0) * $fraction }]]
    set input [output_net $repeater]
  }
  return [clock_buffer $name $cell $input $x $y]
}

# Halves the rows until each branch serves two of them, with a buffer at
# the middle of each half, and returns the branch nets north first.
proc split_spine { prefix net x y0 rows { level 1 } } {
  if { [llength $rows] <= 2 } {
    return [list $net]
  }
  set half [expr { [llength $rows] / 2 }]
  set branches {}
  set index 0
  foreach part [list [lrange $rows 0 [expr { $half - 1 }]] [lrange $rows $half end]] {
    set y [expr { [tcl::mathop::+ {*}$part] / [llength $part] }]
    while { [lsearch -exact [lmap inst $::clock_structure { $inst getName }] ${prefix}_branch_${level}_$index] >= 0 } {
      incr index
    }
    set buffer [clock_run ${prefix}_branch_${level}_$index $::clock_trunk_cell $net $x $y0 $x $y]
    lappend branches {*}[split_spine $prefix [output_net $buffer] $x $y $part [expr { $level + 1 }]]
  }
  return $branches
}

proc nearest { candidates iterm } {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  dict for {name tap} $candidates {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr { abs($x - $tap_x) + abs($y - $tap_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# the register behind the tile's clk_en pin, across inverters and buffers
proc enable_register { tile } {
  set net [[$tile findITerm clk_en] getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    if { [$driver findITerm CLK] ne "NULL" } {
      return $driver
    }
    if { ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# clock pins of the registers behind the sample inputs and ahead of the
# drive outputs
proc port_register_pins { } {
  set pins {}
  set paths [find_timing_paths -from [get_ports {smp_*}] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend pins {*}[get_pins -quiet -of_objects [[get_property $path endpoint] instance] -filter "name == CLK"]
  }
  set paths [find_timing_paths -to [get_ports {drv_*}] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend pins {*}[get_pins -quiet -of_objects [[get_property $path startpoint] instance] -filter "name == CLK"]
  }
  set registers {}
  foreach pin [lsort -unique $pins] {
    if { ![string match ICG* [get_property [$pin instance] ref_name]] } {
      lappend registers $pin
    }
  }
  return $registers
}
