set design $::env(READBACK_DESIGN)
set folder $::env(READBACK_FOLDER)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set failures {}

proc finish { line } {
  puts $line
  foreach failure $::failures {
    puts "fail: $failure"
  }
  exit [expr { [llength $::failures] > 0 }]
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Warnings before this line come from the kit's own libraries.
foreach lib $::env(READBACK_KIT_LIBS) {
  read_liberty $lib
}
puts "@@ views"
foreach lib $::env(READBACK_MACRO_LIBS) {
  read_liberty $lib
}
set view $folder/${design}_$corner.lib
if { [catch { read_liberty $view } message] } {
  lappend failures "[file tail $view]: $message"
  finish "$design $corner $mode: no Liberty"
}

# abstract
set signals [dict create]
set supplies {}
foreach line [split [read_text $::env(READBACK_PINS)] "\n"] {
  if { [lindex $line 0] ne "pin" } {
    continue
  }
  lassign $line - name direction use
  if { $use in {POWER GROUND} } {
    lappend supplies $name
  } else {
    dict set signals $name [dict get {INPUT input OUTPUT output INOUT bidirect} $direction]
  }
}

# Liberty against the abstract
set cell [get_lib_cells -quiet [file rootname [file tail $view]]/$design]
if { $cell eq "" } {
  lappend failures "[file tail $view] has no cell $design"
  finish "$design $corner $mode: no Liberty"
}
set lib_pins [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  if { ![$pin is_bus] } {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
}
foreach name [lsort [dict keys $signals]] {
  if { ![dict exists $lib_pins $name] } {
    lappend failures "[file tail $view] lacks pin $name"
  } elseif { [dict get $lib_pins $name] ne [dict get $signals $name] } {
    lappend failures "[file tail $view] pin $name is [dict get $lib_pins $name], the LEF's [dict get $signals $name]"
  }
}
foreach name [lsort [dict keys $lib_pins]] {
  if { ![dict exists $signals $name] } {
    lappend failures "[file tail $view] pin $name is not in the LEF"
  }
}

# OpenSTA keeps no pg_pin, so the supplies are read from the text.
set text [read_text $view]
foreach name $supplies {
  if { ![regexp "pg_pin\\s*\\(\\s*\"?$name\"?\\s*\\)" $text] } {
    lappend failures "[file tail $view] has no pg_pin $name"
  }
  if { ![regexp "voltage_map\\s*\\(\\s*$name\\s*," $text] } {
    lappend failures "[file tail $view] has no voltage_map for $name"
  }
}

# netlist
set netlist $folder/$design[expr { $mode eq "supply" ? "_supply" : "" }].v
sta::redirect_string_begin
set linked [expr { ![catch { read_verilog $netlist } result] && ![catch { link_design $design } result] && $result }]
set messages [string trim [sta::redirect_string_end]]
if { !$linked } {
  lappend failures "[file tail $netlist] does not link: $result"
  foreach message [split $messages "\n"] {
    lappend failures $message
  }
  finish "$design $corner $mode: no netlist"
}

# The kit's SRAM model has no supply pins, so its instances' supply ties are
# left to the text check below. Every other message of the link fails.
set bare {}
foreach name $::env(READBACK_BARE_CELLS) {
  foreach inst [get_cells -quiet -filter "ref_name == $name" *] {
    lappend bare [get_full_name $inst]
  }
}
set bare_ties 0
foreach message [split $messages "\n"] {
  if { $mode eq "supply" && [regexp {instance \\?(\S+)\s+port (\S+) not found} $message -> inst port]
       && $port in $supplies && $inst in $bare } {
    incr bare_ties
  } elseif { [string trim $message] ne "" } {
    lappend failures $message
  }
}
set references [dict create]
foreach inst [get_cells *] {
  dict lappend references [get_property $inst ref_name] [get_full_name $inst]
}
set black_boxes {}
dict for {name instances} $references {
  if { [llength [get_lib_cells -quiet */$name]] == 0 } {
    lappend black_boxes {*}$instances
  }
}
if { [llength $black_boxes] > 0 } {
  lappend failures "[llength $black_boxes] instances without Liberty, first [lindex $black_boxes 0]"
}

# ports against the abstract
set expected $signals
if { $mode eq "supply" } {
  foreach name $supplies {
    dict set expected $name bidirect
  }
}
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
foreach name [lsort [dict keys $expected]] {
  if { ![dict exists $ports $name] } {
    lappend failures "[file tail $netlist] lacks port $name"
  } elseif { [dict get $ports $name] ne [dict get $expected $name] } {
    lappend failures "[file tail $netlist] port $name is [dict get $ports $name], the LEF's [dict get $expected $name]"
  }
}
foreach name [lsort [dict keys $ports]] {
  if { ![dict exists $expected $name] } {
    lappend failures "[file tail $netlist] port $name is not in the LEF"
  }
}

# Every instance must tie each supply, which OpenSTA does not keep either.
set instances [llength [get_cells *]]
if { $mode eq "supply" } {
  set text [read_text $netlist]
  foreach name $supplies {
    set ties [regexp -all "\\.$name\\s*\\(\\s*$name\\s*\\)" $text]
    if { $ties != $instances } {
      lappend failures "[file tail $netlist]: $ties of $instances instances tie $name"
    }
  }
  set line "$design $corner supply: $instances instances, ports [dict size $ports], supplies $supplies"
  if { $bare_ties > 0 } {
    append line ", $bare_ties ties on cells whose Liberty has no supply pins ($::env(READBACK_BARE_CELLS))"
  }
  finish $line
}

# parasitics
set spef $folder/$design.spef
if { [catch { read_spef $spef } message] } {
  lappend failures "[file tail $spef]: $message"
  finish "$design $corner $mode: no parasitics"
}

# A driver without loads (an unused input, a spare output) has no wire to
# extract, so it is listed apart and not counted.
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
if { [llength $unannotated] > 0 } {
  lappend failures "[llength $unannotated] nets without parasitics, first [lindex $unannotated 0]"
}

# constraints
set sdc $folder/${design}_$mode.sdc
if { [catch { read_sdc $sdc } message] } {
  lappend failures "[file tail $sdc]: $message"
}
if { [llength [all_clocks]] == 0 } {
  lappend failures "[file tail $sdc] defines no clock"
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set line [format "%s %s %s: %d instances, unannotated %d (unloaded drivers %d%s), clocks %s" \
  $design $corner $mode $instances [llength $unannotated] [llength $unloaded] \
  [expr { [llength $unloaded] ? ", first [lindex $unloaded 0]" : "" }] [lsort $clocks]]
if { $mode eq "func" } {
  append line [format ", setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
finish $line
