source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

proc overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

proc fail { text } {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# constraints that match nothing, in every mode
foreach sdc $::env(CHECK_SDC) {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if { [regexp {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $line] } {
      fail "[file tail $sdc]: $line"
    }
  }
}

# unconstrained endpoints in the flow's mode
# OpenSTA stops the clock at a gate whose test enable is held high, so the
# shift mode's gated registers would all read as unconstrained here. The flow
# times the functional mode, and sign-off times shift.
read_sdc $::env(SDC_FILE)
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [utl::teeStringEnd]]
if { $text ne "" } {
  fail "check_setup on [file tail $::env(SDC_FILE)]: [lindex [split $text "\n"] 0]"
}

# macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isPlaced] } {
    fail "macro $name is not placed"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { [string compare $name [$other getName]] < 0 && [overlap $box [$other getBBox]] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if { [overlap $box [$row getBBox]] } {
      fail "macro $name covers row [$row getName]"
      break
    }
  }
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      incr loose
      if { $loose <= 5 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if { $loose > 5 } {
  fail "[expr { $loose - 5 }] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
    fail "grid of [$net getName]: $message"
  }
}

if { [llength $failures] } {
  utl::error FLW 920 "[llength $failures] flow checks failed on [file tail $::env(CHECK_ODB)]"
}
utl::info FLW 921 "flow checks passed on [file tail $::env(CHECK_ODB)]: constraints, endpoints, [llength $macros] macros, supplies"
