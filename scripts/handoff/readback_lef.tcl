set design $::env(READBACK_DESIGN)
set out $::env(READBACK_OUT)
set failures {}

read_lef $::env(READBACK_TECH_LEF)
puts "@@ views"
read_lef $::env(READBACK_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if { $found ne "NULL" } {
    set master $found
  }
}
if { $master eq "" } {
  puts "fail: no macro $design in [file tail $::env(READBACK_LEF)]"
  exit 1
}

# outline
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if { [$master getType] ne "BLOCK" } {
  lappend failures "class [$master getType], not BLOCK"
}
if { $width <= 0 || $height <= 0 } {
  lappend failures "size $width x $height"
}

# pins
set pins [open $out/lef_pins.txt w]
puts $pins "size $width $height"
set power 0
set ground 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if { $shapes == 0 } {
    lappend failures "pin $name has no shape"
  }
  switch $use {
    POWER { incr power }
    GROUND { incr ground }
  }
  puts $pins "pin $name [$mterm getIoType] $use"
}
close $pins
if { $power == 0 || $ground == 0 } {
  lappend failures "$power power and $ground ground pins"
}

puts "lef: $design [format %.3f $width] x [format %.3f $height] um, [llength [$master getMTerms]] pins, $power power, $ground ground"
foreach failure $failures {
  puts "fail: $failure"
}
exit [expr { [llength $failures] > 0 }]
