# Clock tree figures of one stage of a block, for one corner: register
# arrivals by group and the port registers' spread at SS, the tree cells'
# power by the clock gate they sit behind and the worst clock slew at TT.
# Run by make clock-report, once for each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set spef [file rootname $::env(REPORT_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics extracted
} elseif { [string match 5_* [file tail $::env(REPORT_ODB)]] } {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set corner $::env(CORNERS)
set scene [sta::cmd_scene]
set block [ord::get_db_block]
puts "REPORT [file tail $::env(REPORT_ODB)] corner $corner parasitics $parasitics"

proc fail { text } {
  puts "REPORT FAIL $text"
  exit 1
}

# tree walk
# Each cell on the clock is classed by the last clock gate above it: none,
# the root gate or a leaf gate.
set walk [list [list [get_nets [[[$block findBTerm clk_core] getNet] getName]] none]]
set buffers [dict create]
set gates [dict create]
set registers [dict create]
while { [llength $walk] } {
  set walk [lassign $walk item]
  lassign $item net domain
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      dict set buffers $name $domain
      lappend walk [list [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] $domain]
    } elseif { [string match ICG* $master] } {
      dict set gates $name $domain
      set kind [expr { $domain eq "none" ? $name : $domain }]
      lappend walk [list [get_nets -of_objects [get_pins $name/GCLK]] $kind]
    } elseif { [get_property $pin is_register_clock] } {
      dict set registers $name $domain
    } else {
      fail "unclassified clock load [get_full_name $pin]"
    }
  }
}
if { [dict size $registers] != [llength [all_registers -cells]] } {
  fail "[dict size $registers] of [llength [all_registers -cells]] registers reached from clk_core"
}

# port registers, as the views take them
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if { ![string match ICG* [get_property $cell ref_name]] } {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if { [get_cells -quiet -of_objects $start] ne "" } {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}

proc arrival { name } {
  set pin [get_pins $name/CLK]
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
}
proc stats { values } {
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if { $corner in {slow fast} } {
  set groups [dict create]
  dict for {name domain} $registers {
    set group [regsub {^.*\.(u_[a-z_]+gate|g_word.*u_word_gate)\.u_gate$} $domain {\1}]
    regsub {g_word.*} $group shadow group
    dict lappend groups $group [arrival $name]
  }
  dict lappend groups all {*}[concat {*}[dict values $groups]]
  dict for {group values} $groups {
    puts [format "ARRIVAL %-18s n %5d mean %6.1f min %6.1f max %6.1f" $group {*}[stats $values]]
  }
  set values [lmap name [dict keys $port_registers] { arrival $name }]
  lassign [stats $values] count mean low high
  puts [format "PORTS n %d mean %.1f spread %.1f to %.1f from the mean" $count $mean [expr { $low - $mean }] [expr { $high - $mean }]]
}

# tree cells
set masters [dict create]
dict for {name domain} $buffers {
  dict incr masters [get_property [get_cells $name] ref_name]
}
puts "CELLS [dict size $buffers] buffers and inverters, [dict size $gates] gates: [lsort -stride 2 -index 0 [dict get $masters]]"

if { $corner eq "typ" } {
  set sums [dict create none 0.0 root 0.0 leaf 0.0]
  dict for {name domain} $buffers {
    set kind [expr { $domain eq "none" ? "none" : ([string match *root_gate* $domain] ? "root" : "leaf") }]
    set total [lindex [sta::instance_power [get_cells $name] $scene] 3]
    dict set sums $kind [expr { [dict get $sums $kind] + $total }]
  }
  puts [format "POWER tree cells mW: ahead of the gates %.4f, behind the root gate %.4f, behind leaf gates %.4f; running (root gate open) %.4f, idle %.4f" \
    [expr { 1e3 * [dict get $sums none] }] [expr { 1e3 * [dict get $sums root] }] [expr { 1e3 * [dict get $sums leaf] }] \
    [expr { 1e3 * ([dict get $sums none] + [dict get $sums root]) }] [expr { 1e3 * [dict get $sums none] }]]
  # clock pins of registers and gates, as sign-off reads them, and the tree's
  # own buffer inputs
  set pins {}
  foreach name [concat [dict keys $registers] [dict keys $gates]] {
    lappend pins [list [get_property [get_pins $name/CLK] slew_max] $name/CLK]
  }
  set inputs {}
  dict for {name domain} $buffers {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    lappend inputs [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  foreach kind {pins inputs} label {"clock pins" "tree buffer inputs"} {
    set sorted [lsort -real -decreasing -index 0 [set $kind]]
    puts [format "SLEW %s: worst %.1f ps at %s; next %s" $label {*}[lindex $sorted 0] \
      [join [lmap item [lrange $sorted 1 2] { format "%.1f %s" {*}$item }] ", "]]
  }
}
