source $::env(TOP_FLOW)/scan_timing.tcl

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc on_grid { value offset pitch } {
  return [expr { $offset + $pitch * round(($value - $offset) / $pitch) }]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set die_right [microns [[$block getDieArea] xMax]]

# tiles
# One column, tile 0 northmost, at a pitch of the tile height and one channel.
set tiles [instances_of dem_tile]
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_pitch [expr { $tile_height + $::env(TILE_CHANNEL) }]
set tile_left [on_grid [expr { $core_left + $::env(WEST_STRIP) }] 0 0.054]
set tile_count [llength $tiles]
set tile_bottom {}
for { set index 0 } { $index < $tile_count } { incr index } {
  set y [expr { $core_bottom + $::env(SOUTH_MARGIN) + ($tile_count - 1 - $index) * $tile_pitch }]
  place_macro -macro_name [lindex $tiles $index] -location [list $tile_left $y] -orientation R0 -exact
  lappend tile_bottom $y
}
set tile_right [expr { $tile_left + $tile_width }]

# table srams
# SRAM p serves tiles 2p and 2p+1 and is centred on the channel between them.
# It is mirrored so that its pins, all on one edge, face the feeders and tiles.
set rams [instances_of fakeram_256x64]
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_height [microns [$ram_master getHeight]]
set ram_spans {}
for { set index 0 } { $index < [llength $rams] } { incr index } {
  set south_tile [expr { 2 * $index + 1 }]
  set channel_middle [expr { [lindex $tile_bottom $south_tile] + $tile_height + $::env(TILE_CHANNEL) / 2 }]
  set y [on_grid [expr { $channel_middle - $ram_height / 2 }] 0 0.048]
  place_macro -macro_name [lindex $rams $index] -location [list $core_left $y] -orientation MY -exact
  lappend ram_spans [list $y [expr { $y + $ram_height }]]
}

foreach name [concat $tiles $rams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# plain channels
# The channels between tiles carry wires only, so their rows are cut back to
# the strips. Rows are cut rather than blocked because the placer's blockage
# handling fills regions with dummy cells.
proc cut_row { row left right } {
  set block [ord::get_db_block]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set end [expr { $x + [$row getSiteCount] * $site_width }]
  odb::dbRow_destroy $row
  set west_sites [expr { ($left - $x) / $site_width }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_start [expr { $x + $site_width * (($right - $x + $site_width - 1) / $site_width) }]
  set east_sites [expr { ($end - $east_start) / $site_width }]
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
}

set channels {}
for { set index 0 } { $index < $tile_count - 1 } { incr index } {
  lappend channels [list [expr { [lindex $tile_bottom [expr { $index + 1 }]] + $tile_height }] [lindex $tile_bottom $index]]
}
set micron [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel bottom top
    if { [microns [$box yMin]] >= $bottom - 1e-3 && [microns [$box yMax]] <= $top + 1e-3 } {
      cut_row $row [expr { round($tile_left * $micron) }] [expr { round($tile_right * $micron) }]
      break
    }
  }
}

# pins
proc spread_pins { names edge low high layer } {
  set die [[ord::get_db_block] getDieArea]
  set step [expr { ($high - $low) / [llength $names] }]
  set position [expr { $low + $step / 2 }]
  foreach name $names {
    switch $edge {
      north { set location [list [on_grid $position 0.012 0.048] [microns [$die yMax]]] }
      east { set location [list [microns [$die xMax]] [on_grid $position 0.012 0.048]] }
      west { set location [list [microns [$die xMin]] [on_grid $position 0.012 0.048]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc tile_pin_y { tile pin } {
  set box [[[[ord::get_db_block] findInst $tile] findITerm $pin] getBBox]
  return [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# samples on the west edge and drives on the east edge, each channel at its
# own tile's row and in the order of the tile's pins
for { set channel 0 } { $channel < $tile_count } { incr channel } {
  set tile [lindex $tiles $channel]
  set low [lindex $tile_bottom $channel]
  set high [expr { $low + $tile_height }]
  foreach span $ram_spans {
    lassign $span ram_low ram_high
    if { $ram_low < $high && $ram_high > $low } {
      if { $ram_low > $low } {
        set high [expr { $ram_low - $::env(MACRO_ROWS_HALO_Y) }]
      } else {
        set low [expr { $ram_high + $::env(MACRO_ROWS_HALO_Y) }]
      }
    }
  }
  set samples {}
  for { set bit 0 } { $bit < 16 } { incr bit } {
    lappend samples [list [tile_pin_y $tile "smp_data\[$bit\]"] "smp_data\[[expr { 16 * $channel + $bit }]\]"]
  }
  lappend samples [list [tile_pin_y $tile smp_valid] "smp_valid\[$channel\]"]
  lappend samples [list [tile_pin_y $tile smp_mark] "smp_mark\[$channel\]"]
  spread_pins [lmap pair [lsort -real -index 0 $samples] { lindex $pair 1 }] west $low $high M4

  for { set bit 0 } { $bit < 31 } { incr bit } {
    set y [tile_pin_y $tile "drv_unary\[$bit\]"]
    place_pin -pin_name "drv_unary\[[expr { 31 * $channel + $bit }]\]" -layer M4 \
      -location [list $die_right [on_grid $y 0.012 0.048]] -force_to_die_boundary
  }
  for { set bit 0 } { $bit < 5 } { incr bit } {
    set y [tile_pin_y $tile "drv_binary\[$bit\]"]
    place_pin -pin_name "drv_binary\[[expr { 5 * $channel + $bit }]\]" -layer M4 \
      -location [list $die_right [on_grid $y 0.012 0.048]] -force_to_die_boundary
  }
}

# clk_core on the east edge, in the middle of the column
set middle_channel [expr { [lindex $tile_bottom [expr { $tile_count / 2 }]] + $tile_height + $::env(TILE_CHANNEL) / 2 }]
place_pin -pin_name clk_core -layer M4 -location [list $die_right [on_grid $middle_channel 0.012 0.048]] -force_to_die_boundary

# north edge, west to east: scan, test, resets and clk_ahb, then the ahb port
set north {}
for { set chain 0 } { $chain < [llength [get_ports scan_in*]] } { incr chain } {
  lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north scan_en test_mode rst_core_n rst_ahb_n clk_ahb
foreach pattern {ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*} {
  set names [lmap port [get_ports $pattern] { get_property $port full_name }]
  lappend north {*}[lsort -dictionary $names]
}
spread_pins $north north $core_left $core_right M5

# every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 923 "pins not placed: $missing"
}
