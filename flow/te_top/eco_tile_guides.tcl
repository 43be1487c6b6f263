# Guides over a tile
# The tiles block M1 to M6. On the route of run top-final-12 the global
# route laid one net, u_spine/return_res_sum[60], from pair 0's right strip
# 3.5 um into tile 1 on M4 and M5, where the tile leaves no track (its
# congestion report gives that net capacity 0 there), and both detailed
# routes that followed its guide left 21 and 14 shorts against the tile's
# obstruction and stripes. An incremental global route keeps the guides of
# nets that it does not change, so such a guide stays until it is redrawn.
#
# Every net whose guide on M1 to M6 lies more than one gcell inside a tile
# that the net has no pin on gets new guides: one a layer, M1 to M7, over
# the bounding box of its pins grown by one gcell, each joined to the
# layer above, as long as that box itself keeps out of the tiles it does
# not connect by the same measure; otherwise the stage stops. Sets
# eco_tile_guide_nets to the nets redrawn.
proc eco_tile_depth {box tile_box} {
  set ox [expr {min([$box xMax], [$tile_box xMax]) - max([$box xMin], [$tile_box xMin])}]
  set oy [expr {min([$box yMax], [$tile_box yMax]) - max([$box yMin], [$tile_box yMin])}]
  if {$ox <= 0 || $oy <= 0} {
    return 0
  }
  return [expr {min([$box xMax] - [$tile_box xMin], [$tile_box xMax] - [$box xMin],
                    [$box yMax] - [$tile_box yMin], [$tile_box yMax] - [$box yMin])}]
}
proc eco_grid_index {grid_list v} {
  set index 0
  for {set i 0} {$i < [llength $grid_list]} {incr i} {
    if {[lindex $grid_list $i] <= $v} {
      set index $i
    }
  }
  return $index
}

set eco_tile_block [ord::get_db_block]
set eco_tile_dbu [$eco_tile_block getDbUnitsPerMicron]
set eco_tile_grid [$eco_tile_block getGCellGrid]
set eco_tile_grid_x [$eco_tile_grid getGridX]
set eco_tile_grid_y [$eco_tile_grid getGridY]
set eco_tile_gcell [expr {[lindex $eco_tile_grid_x 1] - [lindex $eco_tile_grid_x 0]}]
set eco_tile_boxes {}
foreach inst [$eco_tile_block getInsts] {
  if {[string match u_tile_* [$inst getName]]} {
    lappend eco_tile_boxes $inst [$inst getBBox]
  }
}
set eco_tile_low_layers {M1 M2 M3 M4 M5 M6}
set eco_tile_guide_nets {}
foreach net [$eco_tile_block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  set own {}
  foreach iterm [$net getITerms] {
    lappend own [$iterm getInst]
  }
  set crossing ""
  foreach guide $guides {
    if {[lsearch -exact $eco_tile_low_layers [[$guide getLayer] getName]] < 0} continue
    foreach {tile tile_box} $eco_tile_boxes {
      if {[lsearch -exact $own $tile] >= 0} continue
      if {[eco_tile_depth [$guide getBox] $tile_box] > $eco_tile_gcell} {
        set crossing [$tile getName]
        break
      }
    }
    if {$crossing ne ""} break
  }
  if {$crossing eq ""} continue
  set ix0 1000000000
  set iy0 1000000000
  set ix1 -1
  set iy1 -1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set ix [eco_grid_index $eco_tile_grid_x $px]
    set iy [eco_grid_index $eco_tile_grid_y $py]
    set ix0 [expr {min($ix0, $ix - 1)}]
    set iy0 [expr {min($iy0, $iy - 1)}]
    set ix1 [expr {max($ix1, $ix + 1)}]
    set iy1 [expr {max($iy1, $iy + 1)}]
  }
  if {[llength [$net getBTerms]] > 0} {
    error "eco: [$net getName] has a guide over $crossing and a port; no guide is drawn for it"
  }
  set die [$eco_tile_block getDieArea]
  set ix0 [expr {max(0, $ix0)}]
  set iy0 [expr {max(0, $iy0)}]
  set ix1 [expr {min([llength $eco_tile_grid_x] - 1, $ix1)}]
  set iy1 [expr {min([llength $eco_tile_grid_y] - 1, $iy1)}]
  set x1 [expr {$ix1 + 1 < [llength $eco_tile_grid_x] ? [lindex $eco_tile_grid_x [expr {$ix1 + 1}]] : [$die xMax]}]
  set y1 [expr {$iy1 + 1 < [llength $eco_tile_grid_y] ? [lindex $eco_tile_grid_y [expr {$iy1 + 1}]] : [$die yMax]}]
  set box [odb::new_Rect [lindex $eco_tile_grid_x $ix0] [lindex $eco_tile_grid_y $iy0] $x1 $y1]
  foreach {tile tile_box} $eco_tile_boxes {
    if {[lsearch -exact $own $tile] >= 0} continue
    if {[eco_tile_depth $box $tile_box] > $eco_tile_gcell} {
      error "eco: [$net getName] has a guide over $crossing, and its pins' box lies over [$tile getName] too"
    }
  }
  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  set tech [[ord::get_db] getTech]
  foreach {name via} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] $box 0
  }
  lappend eco_tile_guide_nets $net
  puts [format "eco: %s had a guide over %s; new guides over (%.2f, %.2f) to (%.2f, %.2f) um" \
    [$net getName] $crossing [expr {double([$box xMin]) / $eco_tile_dbu}] \
    [expr {double([$box yMin]) / $eco_tile_dbu}] [expr {double([$box xMax]) / $eco_tile_dbu}] \
    [expr {double([$box yMax]) / $eco_tile_dbu}]]
}
puts "eco: [llength $eco_tile_guide_nets] nets with a guide over a tile that they do not connect, redrawn"
