# outline from the synthesized area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
}
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    set site_width [expr { double([$site getWidth]) / $micron }]
    set row_height [expr { double([$site getHeight]) / $micron }]
  }
}

# The height is held to whole strap pitches and the width takes up the
# rounding, so the aspect ratio moves off 2:1 by up to half a pitch.
# The core leaves one row free at the north and south edges, where the outer
# rails would get no vias to the straps, and ten sites at the west and east
# edges, where the grid would make supply pins of the rail ends.
set utilization [expr { $::env(TILE_UTILIZATION) / 100.0 }]
set pitch $::env(TILE_HEIGHT_PITCH)
set core [expr { $area / $utilization }]
set height [expr { $pitch * max(1, round(sqrt($core / $::env(TILE_ASPECT)) / $pitch)) }]
set core_height [expr { $height - 2 * $row_height }]
set core_width [expr { $site_width * round($core / $core_height / $site_width) }]
set margin [expr { 10 * $site_width }]
set width [expr { $core_width + 2 * $margin }]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $row_height [expr { $width - $margin }] [expr { $height - $row_height }]]
utl::info FLW 910 [format "outline %.3f x %.3f um, aspect %.2f, %.1f um2 of cells, %.1f%% of the core" \
  $width $height [expr { $width / $height }] $area [expr { 100.0 * $area / ($core_width * $core_height) }]]
