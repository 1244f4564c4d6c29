# Each hold buffer (an instance named hold*, as repair_timing names them)
# takes the start and endpoint of the worst hold path through it. Where both
# are clocked, the two clock paths are walked back to the port and part at
# the last instance they share; the unshared latency is the capture clock
# pin's arrival less that instance's output arrival. Run with the fast corner
# alone (make hold-class).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASS_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
# the flow repairs shift paths too, with the scan enable free
if { [info exists ::env(BLOCK_SDC_FLOW)] && $::env(BLOCK_SDC_FLOW) ne "" } {
  source $::env(BLOCK_SDC_FLOW)
} else {
  unset_case_analysis [get_ports scan_en]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set spef [file rootname $::env(CLASS_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_clock_cell { inst } {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}
proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list iterm $iterm]
    }
  }
  return [list none ""]
}
proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# endpoints below a pin's net, across buffers
proc endpoints { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [$inst findITerm Y]
      if { [$output getNet] ne "NULL" } {
        lappend found {*}[endpoints [$output getNet]]
      }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  return $found
}

# the clock path of a clock pin: instances from the pin up to the port
proc clock_path { iterm } {
  set path {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    lassign [driver_of $net] kind item
    if { $kind ne "iterm" } {
      lappend path "port:$item"
      return $path
    }
    set inst [$item getInst]
    if { ![is_clock_cell $inst] } {
      lappend path "stop:[$inst getName]"
      return $path
    }
    lappend path [$inst getName]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return $path
}

proc clock_pin { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] || [string match DFF* $master] || [string match DHL* $master] } {
    return [$inst findITerm CLK]
  }
  if { $master eq "fakeram_256x64" } {
    return [$inst findITerm clk]
  }
  if { $master eq "dem_tile" } {
    return [$inst findITerm clk_core]
  }
  return NULL
}

# a timing path's start or end pin as an odb item
proc path_item { pin } {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if { $iterm ne "NULL" && $iterm ne "" } {
    return [list iterm $iterm]
  }
  if { $bterm ne "NULL" && $bterm ne "" } {
    return [list port [$bterm getName]]
  }
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return [list port $name]
  }
  return [list none $name]
}

proc endpoint_class { item } {
  lassign $item kind thing
  if { $kind eq "none" } {
    return "no timed path"
  }
  if { $kind eq "port" } {
    return "output port"
  }
  set inst [$thing getInst]
  set master [[$inst getMaster] getName]
  set pin [[$thing getMTerm] getName]
  if { [string match SDF* $master] } {
    switch -- $pin {
      SI { return "scan shift (SI)" }
      D { return "register D" }
      SE { return "scan enable" }
      default { return "register $pin" }
    }
  }
  if { $master eq "fakeram_256x64" } {
    return "into SRAM"
  }
  if { $master eq "dem_tile" } {
    return "into tile port"
  }
  if { [string match ICG* $master] } {
    return "clock gate enable"
  }
  return "other ($master/$pin)"
}

proc start_class { start } {
  lassign $start kind thing
  if { $kind eq "port" } {
    if { [string match ahb_* $thing] } {
      return "AHB input port"
    }
    if { [string match scan_* $thing] } {
      return "scan input port"
    }
    return "input port"
  }
  if { $kind eq "none" } {
    return "no timed path"
  }
  set master [[[$thing getInst] getMaster] getName]
  if { [string match SDF* $master] || [string match DFF* $master] } {
    return "register"
  }
  if { $master eq "fakeram_256x64" } {
    return "SRAM output"
  }
  if { $master eq "dem_tile" } {
    return "tile output port"
  }
  return "logic"
}

proc pin_arrival { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    return ""
  }
  set time [get_property $pin arrival_max_rise]
  if { $time eq "" || $time eq "INF" || abs($time) > 1e6 } {
    return ""
  }
  return $time
}

# clock gates on the part of a clock path that the other does not share
proc unshared_gates { path depth } {
  set block [ord::get_db_block]
  set gates 0
  foreach name [lrange $path 0 end-$depth] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]] } {
      incr gates
    }
  }
  return $gates
}

# where two clock paths part: the last shared instance, named with its kind
proc parting { launch capture } {
  set a [lreverse $launch]
  set b [lreverse $capture]
  set shared ""
  set depth 0
  foreach x $a y $b {
    if { $x ne $y || $x eq "" } {
      break
    }
    set shared $x
    incr depth
  }
  return [list $shared $depth]
}

set out [open $::env(CLASS_OUT) w]
puts $out "buffer,master,class,start_class,start,endpoint,slack_ps,loads,parting,parting_master,shared_depth,launch_depth,capture_depth,launch_gates,capture_gates,unshared_launch_ps,unshared_capture_ps"
set count 0
set classes [dict create]
set failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if { ![string match hold* $name] } {
    continue
  }
  incr count
  set master [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if { [$output getNet] eq "NULL" } {
    utl::warn FLW 990 "hold buffer $name drives no net"
    incr failures
    continue
  }
  set ends [endpoints [$output getNet]]
  if { [llength $ends] == 0 } {
    utl::warn FLW 991 "hold buffer $name reaches no endpoint"
    incr failures
    continue
  }

  # the worst hold path through the buffer gives its start and endpoint
  set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1] 0]
  if { $path eq "" } {
    set start [list none ""]
    set first [list none ""]
    set slack ""
  } else {
    set start [path_item [get_property $path startpoint]]
    set first [path_item [get_property $path endpoint]]
    set slack [format %.1f [get_property $path slack]]
  }
  set class [endpoint_class $first]
  set sclass [start_class $start]
  lassign $start skind sthing
  set start_name [expr { $skind eq "iterm" ? [iterm_name $sthing] : $sthing }]
  lassign $first ekind ething
  set end_name [expr { $ekind eq "iterm" ? [iterm_name $ething] : $ething }]

  set part ""; set part_master ""; set depth ""; set ldepth ""; set cdepth ""
  set lgates ""; set cgates ""
  set ul ""; set uc ""
  if { $skind eq "iterm" && $ekind eq "iterm" } {
    set lclk [clock_pin $sthing]
    set cclk [clock_pin $ething]
    if { $lclk ne "NULL" && $cclk ne "NULL" && [$lclk getNet] ne "NULL" && [$cclk getNet] ne "NULL" } {
      set lpath [clock_path $lclk]
      set cpath [clock_path $cclk]
      lassign [parting $lpath $cpath] part depth
      set ldepth [llength $lpath]
      set cdepth [llength $cpath]
      set lgates [unshared_gates $lpath $depth]
      set cgates [unshared_gates $cpath $depth]
      if { [string match port:* $part] || $part eq "" } {
        set part_master port
        set base [pin_arrival [lindex [split $part :] 1]]
        if { $base eq "" } { set base 0.0 }
      } else {
        set pinst [$block findInst $part]
        set part_master [[$pinst getMaster] getName]
        set pout [expr { [string match ICG* $part_master] ? "GCLK" : "Y" }]
        set base [pin_arrival "$part/$pout"]
      }
      set la [pin_arrival [iterm_name $lclk]]
      set ca [pin_arrival [iterm_name $cclk]]
      if { $base ne "" && $la ne "" } { set ul [format %.1f [expr { $la - $base }]] }
      if { $base ne "" && $ca ne "" } { set uc [format %.1f [expr { $ca - $base }]] }
    }
  }
  puts $out [join [list $name $master "\"$class\"" "\"$sclass\"" $start_name $end_name $slack [llength $ends] $part $part_master $depth $ldepth $cdepth $lgates $cgates $ul $uc] ,]
  dict incr classes "$sclass -> $class"
}
close $out
if { $count == 0 } {
  utl::error FLW 992 "no hold buffer in $::env(CLASS_ODB)"
}
if { $failures > 0 } {
  utl::error FLW 993 "$failures hold buffers could not be followed"
}
puts "hold buffers: $count in [file tail $::env(CLASS_ODB)], parasitics $parasitics"
dict for {key value} $classes {
  puts [format "  %-60s %6d" $key $value]
}
