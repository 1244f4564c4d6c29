# fabric clock
# The tree builder balances no gated branch of clk_ahb: its gated registers
# came out 55 ps (FF) after its free ones, and the AHB inputs, counted from
# the earliest register, took six hold buffers each. The free registers of
# each leaf net get delay stages ahead of them until their mean arrival
# meets the gated registers'.
proc gated { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return 0
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 1
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
}

set free [dict create]
set free_pins {}
set gated_pins {}
foreach pin [all_registers -clock [get_clocks clk_ahb] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [gated $iterm] } {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
    dict lappend free [[$iterm getNet] getName] $iterm
  }
}
if { [llength $gated_pins] == 0 || [llength $free_pins] == 0 } {
  utl::error FLW 936 "clk_ahb has [llength $gated_pins] gated and [llength $free_pins] free registers"
}

set heads [dict create]
set stages 0
for { set round 0 } { $round < 12 } { incr round } {
  set gap [expr { [mean [clocked_arrivals $gated_pins]] - [mean [clocked_arrivals $free_pins]] }]
  set stage_delay 28.0
  if { $stages > 0 } {
    set stage_delay [expr { ($first_gap - $gap) / $stages }]
  }
  if { $gap < $stage_delay / 2 } {
    break
  }
  if { $stages == 0 } {
    set first_gap $gap
  }
  dict for {name loads} $free {
    set source [$block findNet $name]
    set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
    set x [mean $xs]
    set y [expr { [mean $ys] + 2 * $stages * [[[lindex [$block getRows] 0] getSite] getHeight] }]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clock_ahb_delay_*]]
    if { ![dict exists $heads $name] } {
      set stage [clock_buffer clock_ahb_delay_$index $::clock_port_cell $source $x $y]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect [output_net $stage]
      }
    } else {
      set stage [clock_buffer clock_ahb_delay_$index $::clock_delay_cell $source $x $y]
      set head [dict get $heads $name]
      [$head findITerm A] disconnect
      [$head findITerm A] connect [output_net $stage]
    }
    dict set heads $name $stage
  }
  incr stages
  global_connect
  estimate_parasitics -placement
}
utl::info FLW 937 [format "clk_ahb: %d free registers on %d leaf nets behind %d delay stages, %.1f ps from the gated registers' mean" \
  [llength $free_pins] [dict size $free] $stages $gap]
