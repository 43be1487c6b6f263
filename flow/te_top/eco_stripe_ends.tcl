# Power stripe ends at the tiles' pin edges, for the ECO stage.
#
# The top's M6 stripes stop where each tile begins, but not at one distance:
# at the pin edges of the mirrored tiles 1, 3 and 5 they end 0.404 um short
# of the tile, and at tile 6's pin edge the VDD stripes begin 0.104 um from
# it. The tile's M4 to M6 pins along that edge can then be reached only
# past a stripe end: 55 of the 55 markers left after the detailed route of
# run top-final-5 but three lie on that edge (x 349.38 to 349.62 um), one
# group on each VDD stripe, spacing, end-of-line spacing and shorts between
# spine_data or cw_weight nets, the tile's pins and VDD.
#
# Every M4 to M6 stripe end that lies closer than eco_stripe_clearance to a
# tile's left or right edge, within its height, is pulled back to that
# distance, the one at which the other tiles' pin edges routed clean. At
# tile 6 each such end carries the via to an M7 strap that straddles the
# tile's edge (x 349.08 to 349.62 um); that via goes with the end, and the
# stripe keeps its vias to the M5 stripes and the other M7 straps.

set eco_stripe_clearance 404
set eco_stripe_trimmed 0
set eco_stripe_vias 0
set eco_stripe_nets {}
set eco_stripe_cuts {}

proc eco_box_overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "te_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes [$swire getWires]
    set vias {}
    foreach box $boxes {
      if {[$box isVia]} {
        lappend vias $box
      }
    }
    foreach box $boxes {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M4 M5 M6}} continue
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      set new_x1 $x1
      set new_x2 $x2
      foreach tile $tile_boxes {
        if {$y2 <= [$tile yMin] || $y1 >= [$tile yMax]} continue
        set gap [expr {$x1 - [$tile xMax]}]
        if {$gap >= 0 && $gap < $eco_stripe_clearance} {
          set new_x1 [expr {[$tile xMax] + $eco_stripe_clearance}]
        }
        set gap [expr {[$tile xMin] - $x2}]
        if {$gap >= 0 && $gap < $eco_stripe_clearance} {
          set new_x2 [expr {[$tile xMin] - $eco_stripe_clearance}]
        }
      }
      if {$new_x1 == $x1 && $new_x2 == $x2} continue
      # A via on the cut part joined the stripe's end to an M7 strap that
      # straddles the tile's edge; the strap keeps its other vias.
      foreach via $vias {
        if {($new_x1 > $x1 && [eco_box_overlaps $via $x1 $y1 $new_x1 $y2])
            || ($new_x2 < $x2 && [eco_box_overlaps $via $new_x2 $y1 $x2 $y2])} {
          puts "eco: $net_name via at ([$via xMin] [$via yMin]) removed with the stripe's end"
          odb::dbSBox_destroy $via
          set vias [lsearch -all -inline -not -exact $vias $via]
          incr eco_stripe_vias
        }
      }
      lappend eco_stripe_cuts [list [expr {min($x1, $new_x2)}] $y1 [expr {max($x2, $new_x1)}] $y2 $x1 $new_x1 $x2 $new_x2]
      odb::dbSBox_create $swire $layer $new_x1 $y1 $new_x2 $y2 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr eco_stripe_trimmed
      puts "eco: $net_name [$layer getName] stripe ($x1 $y1) ($x2 $y2) trimmed to x $new_x1 $new_x2"
    }
  }
}
puts "eco: $eco_stripe_trimmed stripe ends pulled back from the tiles' edges, $eco_stripe_vias vias removed with them"

# The signal nets on tile pins within 1 um of a cut end, and 0.5 um of its
# stripe's height, are taken up, so
# that the router reaches those pins again past the new ends.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "te_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [$iterm getBBox]
    foreach cut $eco_stripe_cuts {
      lassign $cut cx1 cy1 cx2 cy2 x1 new_x1 x2 new_x2
      set ex [expr {$new_x1 != $x1 ? $x1 : $x2}]
      if {abs([$pin xMin] - $ex) < 1000 || abs([$pin xMax] - $ex) < 1000} {
        if {[$pin yMax] > $cy1 - 500 && [$pin yMin] < $cy2 + 500} {
          lappend eco_stripe_nets $net
          break
        }
      }
    }
  }
}
puts "eco: [llength $eco_stripe_nets] nets on tile pins beside the cut ends taken up"
