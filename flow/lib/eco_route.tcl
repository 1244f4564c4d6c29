# held nets
# A plain detailed route over the routed top reopened nets far from the
# change and did not converge, so every net that keeps its wiring is held:
# its wire is set aside, its shapes stand in as special wires, and the
# router takes them as fixed metal. Their guides are dropped, since the
# router refuses a special net with guides. A held wire on M1 or M2 over a
# new cell can cover every access point of its pins, so such nets stay
# free with guides along their wires, and the router moves them only where
# a violation asks. Held shapes are kept only to minimum spacing by the
# router, so a held M2 wire 0.3 um beside a new buffer broke the corner
# spacing rule against a rerouted net (top_route_5): the nets within a halo
# of 1 um across and one row above and below each new cell stay free too.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo [expr { [$block getDbUnitsPerMicron] }]
set new_cells [dict create]
foreach inst [concat $added $resized] {
  set box [$inst getBBox]
  set row [expr { [$box yMin] / $row_height }]
  foreach near [list [expr { $row - 1 }] $row [expr { $row + 1 }]] {
    dict lappend new_cells $near [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $row_height }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $row_height }]]
  }
}

# the gcells that a shape touches, since the router looks for each pin's
# access points inside a guide
proc gcell_box { block x1 y1 x2 y2 } {
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set box {}
  foreach lines [list [$grid getGridX] [$grid getGridY]] low [list $x1 $y1] high [list $x2 $y2] \
    edge [list [$die xMax] [$die yMax]] {
    set first [lsearch -sorted -integer -bisect $lines $low]
    set last [expr { [lsearch -sorted -integer -bisect $lines [expr { $high - 1 }]] + 1 }]
    lappend box [lindex $lines [expr { max($first, 0) }]]
    lappend box [expr { $last < [llength $lines] ? [lindex $lines $last] : $edge }]
  }
  lassign $box x1 x2 y1 y2
  return [odb::new_Rect $x1 $y1 $x2 $y2]
}

# A special wire of shape NONE is extended by half its width at each end,
# so the held shapes are written as STRIPE, which the router takes as drawn.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set freed {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL" } {
    continue
  }
  set shapes {}
  set over_new_cell 0
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        lappend shapes [list via $via [$point getX] [$point getY] $layers]
      } else {
        set layers [list [$shape getTechLayer]]
        lappend shapes [list wire [$shape getTechLayer] $layers]
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      lset shapes end end+1 [list $x1 $y1 $x2 $y2]
      if { [[lindex $layers 0] getRoutingLevel] <= 2 && !$over_new_cell } {
        foreach row [list [expr { $y1 / $row_height }] [expr { $y2 / $row_height }]] {
          if { [dict exists $new_cells $row] } {
            foreach cell [dict get $new_cells $row] {
              lassign $cell cell_x1 cell_y1 cell_x2 cell_y2
              if { $x1 < $cell_x2 && $x2 > $cell_x1 && $y1 < $cell_y2 && $y2 > $cell_y1 } {
                set over_new_cell 1
              }
            }
          }
        }
      }
    }
  }

  $net clearGuides
  if { $over_new_cell } {
    foreach item $shapes {
      set layers [lindex $item end-1]
      lassign [lindex $item end] x1 y1 x2 y2
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [gcell_box $block $x1 $y1 $x2 $y2] 0
      }
    }
    lappend freed [$net getName]
    continue
  }

  set wire [$net getWire]
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if { [lindex $item 0] eq "via" } {
      lassign $item kind via x y
      odb::dbSBox_create $special_wire $via $x $y STRIPE
    } else {
      lassign [lindex $item end] x1 y1 x2 y2
      odb::dbSBox_create $special_wire [lindex $item 1] $x1 $y1 $x2 $y2 STRIPE
    }
  }
  $net setSpecial
  $wire detach
  lappend held [list $net $wire]
}
utl::info FLW 954 "eco: [llength $held] nets held with their wires, [llength $freed] near new cells left free"

# pin access
# The router's write-back crashes on stored access points next to new cells
# without any, so all are computed again. A second route in the same session
# would keep these, so the router runs once.
set access_slots 0
foreach inst [$block getInsts] {
  set access_slots [expr { max($access_slots, [$inst getPinAccessIdx] + 1) }]
  $inst setPinAccessIdx -1
}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for { set slot 0 } { $slot < $access_slots } { incr slot } {
        $mpin clearPinAccess $slot
      }
    }
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# The route stops before the stubborn iterations, which grew to 24 GB on the
# tile against violations that they could not mend.
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 4 -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 955 "eco: [dict size $touched] nets routed in [expr { [clock seconds] - $start }] s, $violations violations"

foreach item $held {
  lassign $item net wire
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  $wire attach $net
}

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $touched $name] && [dict exists $wiring $name] && [net_wiring $net] ne [dict get $wiring $name] } {
    lappend changed $name
  }
}
utl::info FLW 956 "eco: [llength $changed] nets outside the touched ones have new wiring"
foreach name $changed {
  utl::warn FLW 957 "eco: wiring of $name changed"
}

if { $violations > 0 } {
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set named [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  utl::error FLW 958 "eco: the route of the touched nets ended with $violations violations, on [join $named {, }]"
}
