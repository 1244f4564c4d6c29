#!/usr/bin/env tclsh
# OpenROAD's write_timing_model lists the supply ports as plain inputs. Each
# is turned into a pg_pin here, with the voltage of the corner the view was
# written at, and every signal pin names its supplies.

if { [llength $argv] != 3 } {
  puts stderr "usage: scripts/handoff/supply_pins.tcl BLOCK.lef IN.lib OUT.lib"
  exit 2
}
lassign $argv lef_path in_path out_path

# supplies of the abstract
set file [open $lef_path]
set supplies [dict create]
set pin ""
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
    set pin $name
  } elseif { $pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line -> use] } {
    dict set supplies $pin [string tolower $use]
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
    set pin ""
  }
}
close $file
set power [lindex [dict keys [dict filter $supplies value power]] 0]
set ground [lindex [dict keys [dict filter $supplies value ground]] 0]
if { $power eq "" || $ground eq "" } {
  puts stderr "$lef_path: no power or no ground pin"
  exit 1
}

set file [open $in_path]
set lines [split [read $file] "\n"]
close $file

set voltage ""
foreach line $lines {
  if { [regexp {^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;} $line -> voltage] } {
    break
  }
}
if { $voltage eq "" } {
  puts stderr "$in_path: no nom_voltage"
  exit 1
}

set out {}
set cells 0
set replaced {}
set skip 0
foreach line $lines {
  if { $skip > 0 } {
    incr skip [regexp -all {\{} $line]
    incr skip -[regexp -all {\}} $line]
    continue
  }
  if { [regexp {^(\s*)comment\s*:} $line -> indent] && $cells == 0 } {
    lappend out "${indent}comment : \"supply pins as pg_pin from [file tail $lef_path] by scripts/handoff/supply_pins.tcl\";"
    continue
  }
  if { [regexp {^(\s*)nom_voltage\s*:} $line -> indent] } {
    lappend out $line
    lappend out "${indent}voltage_map ($power, $voltage);"
    lappend out "${indent}voltage_map ($ground, 0.0);"
    continue
  }
  if { [regexp {^\s*cell\s*\(} $line] } {
    incr cells
  }
  if { [regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> indent name] } {
    if { [dict exists $supplies $name] } {
      set type [expr { [dict get $supplies $name] eq "power" ? "primary_power" : "primary_ground" }]
      lappend out "${indent}pg_pin(\"$name\") \{"
      lappend out "${indent}  voltage_name : $name;"
      lappend out "${indent}  pg_type : $type;"
      lappend out "${indent}\}"
      lappend replaced $name
      set skip [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      continue
    }
    lappend out $line
    lappend out "${indent}  related_power_pin : $power;"
    lappend out "${indent}  related_ground_pin : $ground;"
    continue
  }
  # write_timing_model ends the area attribute without a semicolon
  if { [regexp {^(\s*[A-Za-z_]+\s*:\s*[^;{}"\\]*[^;{}"\\\s])\s*$} $line -> attribute] } {
    set line "$attribute;"
  }
  lappend out $line
}

if { $cells != 1 } {
  puts stderr "$in_path: $cells cells, one expected"
  exit 1
}
foreach name [dict keys $supplies] {
  if { $name ni $replaced } {
    puts stderr "$in_path: supply $name is not a pin of the view"
    exit 1
  }
}

set file [open $out_path w]
puts -nonewline $file [join $out "\n"]
close $file
