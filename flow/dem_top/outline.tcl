# die from the tile size
set db [ord::get_db]
set micron [[$db getTech] getDbUnitsPerMicron]
set tile [$db findMaster dem_tile]
if { $tile eq "NULL" } {
  utl::error FLW 920 "dem_tile is not loaded"
}
set tile_width [expr { double([$tile getWidth]) / $micron }]
set tile_height [expr { double([$tile getHeight]) / $micron }]

# The top's M8 straps must fall on every tile's M6 straps, so the tile
# height and the channel must both be whole strap pitches.
set strap_pitch $::env(TILE_STRAP_PITCH)
foreach {name value} [list "tile height" $tile_height channel $::env(TILE_CHANNEL) "south margin" $::env(SOUTH_MARGIN)] {
  set pitches [expr { $value / $strap_pitch }]
  if { abs($pitches - round($pitches)) > 1e-6 } {
    utl::error FLW 921 "$name $value um is not a whole number of $strap_pitch um strap pitches"
  }
}

set tile_count [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] dem_tile]]
set column [expr { $tile_count * $tile_height + ($tile_count - 1) * $::env(TILE_CHANNEL) }]
set margin 1.08
set site 0.054
set west [expr { $site * round($::env(WEST_STRIP) / $site) }]
set core_width [expr { $west + $tile_width + $::env(EAST_STRIP) }]
set core_height [expr { $::env(SOUTH_MARGIN) + $column + $::env(NORTH_BAND) }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
utl::info FLW 922 [format "outline: %d tiles of %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_count $tile_width $tile_height $die_width $die_height]
