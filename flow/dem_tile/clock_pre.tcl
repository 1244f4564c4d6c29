source $::env(PROJECT_FLOW)/clock_tree.tcl
source $::env(PROJECT_FLOW)/clock_cells.tcl

# The flow sources this inside a procedure, and the procedures below share
# these settings.
global core column_width columns leaf_cell repeaters middle_x
set ::clock_structure {}
set root_cell BUFx12f_ASAP7_75t_L
set head_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L
set free_cell BUFx12f_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_L
set gate_cell BUFx2_ASAP7_75t_L
set leaf_cell BUFx4_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set leaf_size 14
set active_cell BUFx24_ASAP7_75t_L
set active_size 40
set active_tap_cell BUFx8_ASAP7_75t_L
set columns 4

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set port [$block findBTerm clk_core]
set pin_net [$port getNet]
set port_box [$port getBBox]
set pin_x [expr { [$port_box xMax] + $micron }]
set spine_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set free_y [expr { $spine_y + 2 * $row }]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set column_width [expr { ([$core xMax] - [$core xMin]) / double($columns) }]

proc gate_of { iterm } {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
    return $inst
  }
  return NULL
}

proc middle_of { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { int([mean $xs]) }] [expr { int([mean $ys]) }]]
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc column_of { inst } {
  global core column_width columns
  lassign [$inst getLocation] x y
  return [expr { min($columns - 1, max(0, int(($x - [$core xMin]) / $column_width))) }]
}

# Cuts a set of clock pins into groups of at most size pins, each time across
# the longer side of their bounding box, in proportion to the groups that
# each side will hold.
proc clusters { iterms size } {
  set count [expr { int(ceil([llength $iterms] / double($size))) }]
  if { $count <= 1 } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set split [expr { int(round([llength $iterms] * ($count / 2) / double($count))) }]
  return [concat [clusters [lrange $sorted 0 [expr { $split - 1 }]] $size] [clusters [lrange $sorted $split end] $size]]
}

# leaf buffers at the middle of each group of a net's loads
proc hang_leaves { prefix net size } {
  global leaf_cell
  set index 0
  foreach group [clusters [loads_of $net] $size] {
    lassign [middle_of $group] x y
    set leaf [clock_buffer ${prefix}_leaf_$index $leaf_cell $net $x $y]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [output_net $leaf]
    }
    incr index
  }
  return $index
}

# a buffer between a driver and its net
proc buffer_driver { name cell iterm x y } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set input [odb::dbNet_create $block clknet_${name}_input]
  $input setSigType CLOCK
  $iterm disconnect
  $iterm connect $input
  set buffer [clock_buffer $name $cell $input $x $y]
  set output [output_net $buffer]
  [$buffer findITerm Y] disconnect
  odb::dbNet_destroy $output
  [$buffer findITerm Y] connect $net
  return $buffer
}

# gates
# The root gate is the one whose enable comes from clk_en. The active bank's
# gate is found by its instance name.
set path [find_timing_paths -from [get_ports clk_en] -path_delay max]
set root_gate [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
if { $root_gate eq "NULL" || ![string match ICG* [[$root_gate getMaster] getName]] } {
  utl::error FLW 924 "clk_en reaches no clock gate"
}
set active_gate [$block findInst [get_full_name [get_cells -hierarchical *u_active_gate.u_gate]]]
if { $active_gate eq "NULL" } {
  utl::error FLW 931 "no active bank clock gate"
}
set free_gates {}
set free_registers {}
foreach iterm [loads_of $pin_net] {
  set gate [gate_of $iterm]
  if { $gate eq $root_gate || $gate eq $active_gate } {
    continue
  }
  if { $gate ne "NULL" } {
    lappend free_gates $gate
  } else {
    lappend free_registers $iterm
  }
}

# root
set root [clock_buffer clock_root $root_cell $pin_net $pin_x $spine_y]
set root_net [output_net $root]

# gated branch
# The root gate sits at the middle of the tile and drives a head buffer,
# which drives one tap at the middle of each column along the middle row.
[$root_gate findITerm CLK] disconnect
[$root_gate findITerm CLK] connect $root_net
$root_gate setLocation $middle_x $spine_y
$root_gate setPlacementStatus PLACED
set gated_net [[$root_gate findITerm GCLK] getNet]
set gated_loads [loads_of $gated_net]
buffer_driver clock_head $head_cell [$root_gate findITerm GCLK] [expr { $middle_x + $micron }] $spine_y
set taps {}
for { set column 0 } { $column < $columns } { incr column } {
  set x [expr { int([$core xMin] + ($column + 0.5) * $column_width) }]
  lappend taps [clock_buffer clock_tap_$column $tap_cell $gated_net $x $spine_y]
}
foreach iterm $gated_loads {
  set tap [lindex $taps [column_of [$iterm getInst]]]
  $iterm disconnect
  $iterm connect [output_net $tap]
}
set leaves 0
foreach tap $taps {
  incr leaves [hang_leaves [$tap getName] [output_net $tap] $leaf_size]
}

# free branch
# A head at the middle of the tile drives a repeater at the middle of each
# half, which drives that half's leaf gates, each moved to the middle of its
# registers with a buffer after it. A shadow word's gate takes a second
# buffer, which holds the word behind the active bank that it is copied
# into. A gate with fewer registers than a leaf takes a second buffer too,
# since its light leaf would clock them early. The free registers, which
# take the clock pin itself, hang on the west repeater behind three delay
# buffers in place of a gate and its buffers.
set free_head [clock_buffer clock_free_head $free_cell $root_net $middle_x $free_y]
set repeaters {}
foreach half {0 1} {
  set x [expr { int([$core xMin] + (2 * $half + 1) * ([$core xMax] - [$core xMin]) / 4.0) }]
  lappend repeaters [clock_buffer clock_free_repeater_$half $repeater_cell [output_net $free_head] $x $free_y]
}
proc free_net_at { x } {
  global repeaters middle_x
  return [output_net [lindex $repeaters [expr { $x < $middle_x ? 0 : 1 }]]]
}
foreach gate $free_gates {
  set gated [[$gate findITerm GCLK] getNet]
  lassign [middle_of [loads_of $gated]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [free_net_at $x]
  set name clock_[regsub -all {[^A-Za-z0-9]+} [regsub -all {^u_table_banks\.|\.u_gate$} [$gate getName] {}] _]
  buffer_driver $name $gate_cell [$gate findITerm GCLK] [expr { $x + $micron }] $y
  if { [string match *word_gate* [$gate getName]] } {
    buffer_driver ${name}_shadow $delay_cell [$gate findITerm GCLK] [expr { $x + $micron }] $y
  }
  if { [llength [loads_of $gated]] < $leaf_size } {
    buffer_driver ${name}_delay $delay_cell [$gate findITerm GCLK] [expr { $x + $micron }] $y
  }
  incr leaves [hang_leaves $name $gated $leaf_size]
}
if { [llength $free_registers] } {
  lassign [middle_of $free_registers] x y
  set net [free_net_at $x]
  foreach stage {0 1 2} {
    set net [output_net [clock_buffer clock_free_delay_$stage $delay_cell $net $x $y]]
  }
  foreach iterm $free_registers {
    $iterm disconnect
    $iterm connect $net
  }
  incr leaves [hang_leaves clock_free $net $leaf_size]
}

# active bank
# Its gate sits at the middle of its registers and drives two head buffers
# beside it, one for each half of the bank. Each head feeds taps that clock
# groups of 40 registers directly, so the bank is clocked one stage ahead of
# the gated branch and ahead of the shadow bank that it copies.
set active_net [[$active_gate findITerm GCLK] getNet]
set active_loads [loads_of $active_net]
lassign [middle_of $active_loads] x y
$active_gate setLocation $x $y
$active_gate setPlacementStatus PLACED
[$active_gate findITerm CLK] disconnect
[$active_gate findITerm CLK] connect $root_net
set gate_x $x
set gate_y $y
set heads {}
foreach half {0 1} {
  lappend heads [clock_buffer clock_active_head_$half $active_cell $active_net [expr { $gate_x + (2 + 2 * $half) * $micron }] $gate_y]
}
set part 0
foreach group [clusters $active_loads $active_size] {
  lassign [middle_of $group] x y
  set head [lindex $heads [expr { $x < $gate_x ? 0 : 1 }]]
  set tap [clock_buffer clock_active_tap_$part $active_tap_cell [output_net $head] $x $y]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect [output_net $tap]
  }
  incr part
}

# The structure is held from sizing and repair once its supply pins are
# tied, since global_connect leaves a dont_touch cell alone.
global_connect
foreach inst $::clock_structure {
  $inst setDoNotTouch 1
}
utl::info FLW 925 "tile clock tree: [llength $::clock_structure] buffers, $leaves of them leaf buffers"

# The flow's tree step calls the tree builder in every case. The whole tree
# is built here, so the builder is given one net with a single register,
# which it leaves alone (CTS-0041).
set single ""
foreach inst $::clock_structure {
  if { [llength [loads_of [output_net $inst]]] == 1 } {
    set single [[output_net $inst] getName]
    break
  }
}
if { $single eq "" } {
  utl::error FLW 926 "no clock net with a single register"
}
set ::env(CTS_ARGS) [list -clk_nets $single]
