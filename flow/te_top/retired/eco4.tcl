# fourth ECO round on the routed top: the long-wire repeaters that the
# legaliser pushed into the fetch strips are taken out, so that their nets
# run straight over the coded buffers; the tiles' scan inputs get repeater
# chains; and the third ECO stage's router markers are routed again, with
# every other wire kept
#
# Every route of the top (runs top-final-5, 7, 8 and 9) left its last
# markers in pair 0's left fetch strip, the 12.1 um between tile 0 and
# fetch unit 0's coded buffer, most of them in the SRAM's 2 um halo at y
# 183 to 202 um. Read on the third stage's filled route, that strip holds
# 184 buffers whose driver and every sink lie outside it (20 in pair 1's
# left strip, 12 in pair 2's), and 182 of them are the middle repeaters of
# straight vertical nets from the hub's top edge (y 144 to 148 um) to the
# channel above pair 0 (y 240 to 241 um), with driver and sink at x 112 to
# 131 um, over the coded buffer, most of them from the placement stage's
# repair (161 in the placement database). The net runs straight over the
# SRAM, where no cell may stand, and legalisation moved each repeater 17
# to 35 um to the nearest free row, in the strip: each net then runs 2 x 20 to 35 um
# across and comes down beside the SRAM, and the strip's vertical layers
# and the halo's via columns carry 364 net ends that have no pin of their
# own there. The halo's shorts are stacked M7-M6-M5 vias of such nets.
#
# This stage takes out each buffer in a strip whose driver and sinks all
# lie outside that strip and within the pair's coded-buffer span, on
# opposite sides of the pair, so that the net runs straight over the
# SRAMs on M5 and M7 (which the SRAMs leave free). A net keeps its buffer
# if its straight span is over 120 um, or if hold could fail without it.
# The slew of each changed net is judged on placement parasitics before
# the detailed route starts.
#
# Status (run top-final-11): the stage builds no database yet. In its
# first form an incremental global route gave the joined nets detours of
# up to 158 um and its check stopped it; with L-shaped guides drawn by
# hand the router stopped on two of them (DRT-0218); with the bounding-box
# guides below, the detailed route's round 0 reached 37,858 violations
# half way (740 for the third stage's route at that point) and was
# stopped. The likely cause: guides one to three gcells wide over the
# coded buffers, where the leg's wires already take half of M7, crowd the
# joined nets into the same few tracks.
source flow/te_top/settings.tcl
source flow/scripts/reports.tcl
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner slow build/te_tile/views/te_tile_ss.lib
read_liberty -corner fast build/te_tile/views/te_tile_ff.lib
read_db build/te_top/eco3.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit has one extraction rule set, so both corners read one SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner build/te_top/eco4.spef
}
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
set_cmd_units -time ps

proc eco_summary {stage} {
  set slews [sta::max_slew_violation_count]
  puts [format "eco4 %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew violations" $stage \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}] [expr {[sta::total_negative_slack_cmd min] / 1e-12}] $slews]
}
eco_summary before

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc sta_pin {iterm} {
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  error "eco4: no timing pin for [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
proc pin_slew {iterm} {
  set slew [get_property [sta_pin $iterm] slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}
proc box_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco4: instance $name not found"
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the strips of the three pairs in the leg: between the left tile and the
# first coded buffer, and between the second coded buffer and the right tile
set strips {}
foreach pair {0 1 2} {
  set left [expr {2 * $pair}]
  set right [expr {2 * $pair + 1}]
  lassign [box_of u_tile_$left] tlx0 tly0 tlx1 tly1
  lassign [box_of u_tile_$right] trx0 try0 trx1 try1
  lassign [box_of "g_fetch\\\[$left\\\].u_fetch/u_buffer/u_macro"] fax0 fay0 fax1 fay1
  lassign [box_of "g_fetch\\\[$right\\\].u_fetch/u_buffer/u_macro"] fbx0 fby0 fbx1 fby1
  lappend strips [list $pair left $tlx1 $fay0 $fax0 $fay1 $fax0 $fbx1]
  lappend strips [list $pair right $fbx1 $fby0 $trx0 $fby1 $fax0 $fbx1]
}
proc inside {x y x0 y0 x1 y1} {
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set max_span [expr {120 * $dbu}]
set candidates {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach strip $strips {
    lassign $strip pair side x0 y0 x1 y1 span0 span1
    if {![inside $cx $cy $x0 $y0 $x1 $y1]} continue
    set a [$inst findITerm A]
    set z [$inst findITerm Y]
    set in_net [$a getNet]
    set out_net [$z getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} break
    if {[$in_net getSigType] ne "SIGNAL" || [$out_net getSigType] ne "SIGNAL"} break
    if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} break
    set driver ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$in_net getITerms]] != 2} break
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {$iterm ne $z} {
        lappend sinks $iterm
      }
    }
    # driver and sinks outside the strip, within the coded buffers' span,
    # on opposite sides of the pair
    set ends [concat [list $driver] $sinks]
    set ok 1
    set below 0
    set above 0
    lassign [pin_xy $driver] dx dy
    set span 0
    foreach iterm $ends {
      lassign [pin_xy $iterm] px py
      if {[inside $px $py $x0 $y0 $x1 $y1] || $px < $span0 || $px > $span1} {
        set ok 0
      }
      if {$py < $y0} { incr below }
      if {$py > $y1} { incr above }
      set span [expr {max($span, abs($px - $dx) + abs($py - $dy))}]
    }
    if {!$ok || $below == 0 || $above == 0} break
    if {$span > $max_span} {
      incr kept
      break
    }
    lappend candidates [list $inst $driver $sinks $pair $side $span]
    break
  }
}
# Taking a buffer out shortens its paths, so hold is bounded first, on
# the extraction: a buffer goes only if the hold slack at each of its
# sinks, less the whole delay from its driver's output to that sink (as
# though the joined net had no delay at all), stays at 5 ps or more. On
# the third stage's route this keeps 5 of 245: four hold buffers of the
# AXI4-Lite link and one repeater of a leg net.
proc pin_value {pin name} {
  set v [get_property $pin $name]
  return [expr {$v eq "" ? "" : $v}]
}
set kept_for_hold 0
set chosen {}
set worst_bound 1e9
foreach item $candidates {
  lassign $item inst driver sinks pair side span
  set dpin [sta_pin $driver]
  set bound 1e9
  foreach sink $sinks {
    set spin [sta_pin $sink]
    set slack [pin_value $spin slack_min]
    if {$slack eq ""} continue
    set delay 0.0
    foreach rf {rise fall} {
      set a0 [pin_value $dpin arrival_min_$rf]
      set a1 [pin_value $spin arrival_min_$rf]
      if {$a0 eq "" || $a1 eq ""} {
        error "eco4: no arrival at [get_full_name $dpin] or [get_full_name $spin]"
      }
      set delay [expr {max($delay, $a1 - $a0)}]
    }
    set bound [expr {min($bound, $slack - $delay)}]
  }
  if {$bound < 5.0} {
    incr kept_for_hold
    puts [format "eco4: %s kept for hold (bound %.1f ps)" [$inst getName] $bound]
    continue
  }
  set worst_bound [expr {min($worst_bound, $bound)}]
  lappend chosen $item
}
set candidates $chosen
puts [format "eco4: %d buffers kept for hold; the hold slack of the rest stays at %.1f ps or more" $kept_for_hold $worst_bound]

set count [dict create]
foreach item $candidates {
  dict incr count "pair [lindex $item 3] [lindex $item 4]"
}
puts "eco4: [llength $candidates] buffers to take out ($count), $kept kept for a span over 120 um"
if {[llength $candidates] == 0} {
  error "eco4: no buffer matched; the stage is meant for the strips' pass-through repeaters"
}

set joined {}
set deleted {}
# Each buffer is taken out by hand: its sinks move to its input's net, and
# the buffer and its output net are deleted.
foreach item $candidates {
  lassign $item inst driver sinks pair side span
  set a [$inst findITerm A]
  set z [$inst findITerm Y]
  set in_net [$a getNet]
  set out_net [$z getNet]
  foreach net [list $in_net $out_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  $a disconnect
  $z disconnect
  foreach sink $sinks {
    $sink disconnect
    $sink connect $in_net
  }
  lappend deleted [$out_net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
set length_after 0
foreach item $candidates {
  lassign $item inst driver sinks pair side span
  set net [$driver getNet]
  set sta_net [get_full_name [get_nets -of_objects [sta_pin $driver]]]
  foreach sink $sinks {
    if {[$sink getNet] ne $net || [get_full_name [get_nets -of_objects [sta_pin $sink]]] ne $sta_net} {
      error "eco4: after the buffer went, [[$sink getInst] getName] is not on the net of [[$driver getInst] getName]"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend joined $net
  set length_after [expr {$length_after + $span}]
}
puts [format "eco4: %d nets joined, %.0f um of straight spans in all" \
  [llength $joined] [expr {double($length_after) / $dbu}]]

# The scan inputs of the tiles: each of the 16 nets runs from its port's
# input buffer on the bottom edge straight to a tile's scan_in pin, 190 to
# 470 um away, and on the third stage's route 13 of them reach the pin at
# 458 to 1,257 ps at SS. The tile's views give their input pins no slew
# limit, so no repair saw them (design review, item O). Each net gets a
# chain of BUFx4f repeaters along an L path with no segment much over 130
# um: up from the driver to the band between the foot's macros and the
# pairs (y midway between tile 6's top and tile 0's bottom, in the hub's
# and the foot's rows), along it to the middle of the strip that the pin
# faces, then up or down that strip's column, with a station in each 12 um
# channel between pairs that the column crosses.
set repeater_master BUFx4f_ASAP7_75t_L
set route_y [expr {([lindex [box_of u_tile_6] 3] + [lindex [box_of u_tile_0] 1]) / 2}]
set channels [list [expr {([lindex [box_of u_tile_0] 3] + [lindex [box_of u_tile_2] 1]) / 2}] \
                   [expr {([lindex [box_of u_tile_2] 3] + [lindex [box_of u_tile_4] 1]) / 2}]]
set step [expr {130 * $dbu}]
set strip_half [expr {round(6.05 * $dbu)}]
set scan_repeaters {}
set scan_nets {}
set index 0
foreach tile {0 1 2 3 4 5 6 7} {
  set tile_inst [$block findInst u_tile_$tile]
  set tile_box [$tile_inst getBBox]
  foreach bit {0 1} {
    set sink [$tile_inst findITerm "scan_in\[$bit\]"]
    if {$sink eq "NULL"} {
      error "eco4: u_tile_$tile has no scan_in\[$bit\]"
    }
    set net [$sink getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      error "eco4: the scan_in\[$bit\] net of u_tile_$tile is not a net from one driver to the tile"
    }
    lassign [pin_xy $driver] dx dy
    lassign [pin_xy $sink] px py
    # the pin's strip: right of a pin on the tile's right edge, else left
    if {abs($px - [$tile_box xMax]) < abs($px - [$tile_box xMin])} {
      set cx [expr {[$tile_box xMax] + $strip_half}]
    } else {
      set cx [expr {[$tile_box xMin] - $strip_half}]
    }
    set stations {}
    if {abs($cx - $dx) > 40 * $dbu} {
      lappend stations [list $dx $route_y]
      set sign [expr {$cx > $dx ? 1 : -1}]
      for {set x [expr {$dx + $sign * $step}]} {abs($cx - $x) > 40 * $dbu && ($cx - $x) * $sign > 0} {set x [expr {$x + $sign * $step}]} {
        lappend stations [list $x $route_y]
      }
    }
    lappend stations [list $cx $route_y]
    foreach y $channels {
      if {($y - $route_y) * ($py - $route_y) > 0 && abs($y - $route_y) < abs($py - $route_y) - 30 * $dbu} {
        lappend stations [list $cx $y]
      }
    }
    set before [pin_slew $sink]
    # insert from the tile's end, each repeater driving the last one added
    set loads [list [sta_pin $sink]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend scan_nets $net
    foreach station [lreverse $stations] {
      lassign $station x y
      set added [insert_buffer -buffer_cell $repeater_master -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco4_scan_$index -net_name eco4_scan_$index]
      set inst [sta::sta_to_db_inst $added]
      lappend scan_repeaters $inst
      lappend scan_nets [[$inst findITerm Y] getNet]
      set loads [list [sta_pin [$inst findITerm A]]]
      incr index
    }
    puts [format "eco4: u_tile_%d scan_in\[%d\] (%.1f ps at SS), from (%.1f, %.1f) to (%.1f, %.1f) um: %d repeaters" \
      $tile $bit $before [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
      [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [llength $stations]]
  }
}
puts "eco4: [llength $scan_repeaters] repeaters on the tiles' scan inputs"

# New cells are legalised with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_repeaters $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed 1
foreach reach {{40 10} {200 60}} {
  set failed [catch {detailed_placement -max_displacement $reach} message]
  if {!$failed} {
    break
  }
  puts "eco4: repeaters found no legal sites within $reach um ($message)"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error "eco4: repeaters found no legal sites with every other cell locked"
}
global_connect
check_placement -verbose

# The nets of the cells that abut a repeater in its row are routed again,
# since the router computes their pins' access anew.
set touched {}
set margin [expr {$dbu / 2}]
foreach inst $scan_repeaters {
  set box [$inst getBBox]
  puts [format "eco4: %s placed at (%.2f, %.2f) um" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  lassign [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] + 10}] \
             [expr {[$box xMax] + $margin}] [expr {[$box yMax] - 10}]] x0 y0 x1 y1
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}

# the nets of the third ECO stage's router markers are routed again too
set markers 0
set report [open build/te_top/reports/eco3_drc.rpt]
while {[gets $report line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend touched $name
    incr markers
  }
}
close $report
set taken 0
# A marker's net whose buffer was taken out has no pins left: its sinks
# are on the net before it, whose wires are already taken up.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[lsearch -exact $deleted $name] >= 0} continue
  if {$net eq "NULL"} {
    error "eco4: net $name of the marker report is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco4: wires of $taken more nets taken up (beside the repeaters and $markers marker sources)"

# Guides for the joined and the scan-input nets, drawn by hand. The
# incremental global route (the stage's first form, run top-final-11) had
# the vertical layers over pair 0 full in its model and sent 89 of these
# nets over 100 um out of their way, although the detailed route leaves
# about 70% of the M5 tracks over the coded buffers free. Each net gets
# one guide a layer, M1 to M7, over the bounding box of its pins grown by
# one gcell, each joined to the layer above: the joined nets' boxes are
# narrow columns over the coded buffers, where only M5 to M7 are free.
# (L-shaped corridors, tried first, left two nets to tile 6's pins
# unconnected for the router, DRT-0218.) The other nets whose wires were
# taken up keep their guides, since their pins did not move.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer($name) [$tech findLayer $name]
}
proc cell_index {grid_list v} {
  set index 0
  for {set i 0} {$i < [llength $grid_list]} {incr i} {
    if {[lindex $grid_list $i] <= $v} {
      set index $i
    }
  }
  return $index
}
proc cell_hi {grid_list i last} {
  set j [expr {$i + 1}]
  if {$j >= [llength $grid_list]} {
    return $last
  }
  return [lindex $grid_list $j]
}
set die [$block getDieArea]
set drawn 0
foreach net [concat $joined $scan_nets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set ix0 1e9
  set iy0 1e9
  set ix1 -1
  set iy1 -1
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] px py
    set ix [cell_index $grid_x $px]
    set iy [cell_index $grid_y $py]
    set ix0 [expr {min($ix0, $ix - 1)}]
    set iy0 [expr {min($iy0, $iy - 1)}]
    set ix1 [expr {max($ix1, $ix + 1)}]
    set iy1 [expr {max($iy1, $iy + 1)}]
  }
  set ix0 [expr {max(0, $ix0)}]
  set iy0 [expr {max(0, $iy0)}]
  set ix1 [expr {min([llength $grid_x] - 1, $ix1)}]
  set iy1 [expr {min([llength $grid_y] - 1, $iy1)}]
  set box [odb::new_Rect [lindex $grid_x $ix0] [lindex $grid_y $iy0] \
    [cell_hi $grid_x $ix1 [$die xMax]] [cell_hi $grid_y $iy1 [$die yMax]]]
  foreach {name via} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net $layer($name) $layer($via) $box 0
  }
  incr drawn
}
puts "eco4: guides drawn for $drawn nets"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco4: $unrouted nets without a wire before the detailed route"
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    puts "eco4: [$net getName] has neither wire nor guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco4: $unguided nets have neither wire nor guides"
}
write_db build/te_top/eco4_placed.odb

# The joined and scan-input nets are judged on placement parasitics, whose
# straight Steiner trees the hand-drawn guides follow: no pin over 300 ps
# of slew at SS, 20 ps under the limit, and no setup miss through them.
# Every other net is estimated too, the clocks among them, so hold is not
# judged here: it was bounded on the extraction before the edits.
estimate_parasitics -placement
set worst_slew 0.0
set worst_setup 1e9
foreach net [concat $joined $scan_nets] {
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    set slew [pin_slew $iterm]
    set worst_slew [expr {max($worst_slew, $slew)}]
    foreach {kind var} {slack_max worst_setup} {
      set slack [get_property $pin $kind]
      if {$slack ne "" && $slack < [set $var]} {
        set $var $slack
      }
    }
  }
}
puts [format "eco4: joined and scan nets on placement parasitics: worst slew %.1f ps, setup slack %.1f ps" \
  $worst_slew $worst_setup]
if {$worst_slew > 300.0 || $worst_setup < 0} {
  error "eco4: a joined or scan net misses its slew or timing on placement parasitics"
}
if {$unrouted > 600} {
  error "eco4: $unrouted nets without a wire; this route is meant for hundreds at most"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
proc nets_around {block iterm} {
  set box [[$iterm getInst] getBBox]
  set x1 [expr {[$box xMin] - 1000}]
  set y1 [expr {[$box yMin] - 1000}]
  set x2 [expr {[$box xMax] + 1000}]
  set y2 [expr {[$box yMax] + 1000}]
  set names {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $x1 || [$b xMin] > $x2 || [$b yMax] < $y1 || [$b yMin] > $y2} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}
# Each attempt's messages go to a log of their own, read back here: the
# wires around a pin named by DRT-1231 are taken up and the route is tried
# again, at most four times.
set route_log build/te_top/logs/eco4_route.log
for {set attempt 1} {1} {incr attempt} {
  utl::redirectFileBegin $route_log.$attempt
  set failed [catch {
    detailed_route -droute_end_iter 40 -output_drc build/te_top/reports/eco4_drc.rpt -verbose 1
  } message]
  utl::redirectFileEnd
  set log [open $route_log.$attempt]
  set text [read $log]
  close $log
  puts [join [lrange [split [string trimright $text] "\n"] end-39 end] "\n"]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error "eco4: detailed route failed ($message), see $route_log.$attempt"
  }
  set taken 0
  foreach {match pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco4: pin $pin_name from the router's message not found"
    }
    foreach name [lsort -unique [nets_around $block $iterm]] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "eco4: route attempt $attempt stopped on DRT-1231 at $pin_name"
  }
  puts "eco4: wires of $taken nets on and beside those cells taken up"
}
write_db build/te_top/eco4.odb
