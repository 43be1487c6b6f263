source flow/te_top/settings.tcl
source flow/scripts/checks.tcl
source flow/scripts/scan.tcl
source flow/scripts/reports.tcl

read_db build/te_top/global.odb
source flow/scripts/kit.tcl
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty build/te_tile/te_tile_slow.lib
source $platform/setRC.tcl
set_dont_use $dont_use
strict_names
read_sdc flow/te_top/func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# pair, leg and configuration stages
# Each tile's pair stage and fetch unit belong in the fetch strip beside it,
# next to the pins that they drive, and the two AXI4-Lite register slices in
# the channels between pairs, over the coded buffers' column. Left free, the
# placer put the pair stages in the hub, and their wires then crossed the
# tiles, where no horizontal layer is free. Regions make the placer diverge
# in this L-shaped core (GPL-0304), so the cells are moved into their boxes
# after global placement, in the order the placer gave them, and legalized
# there.
proc held_by {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Mean place (dbu) of the macro pins that a cell meets on small nets, when
# those pins face the box (lx ly ux uy, dbu) from within reach of its sides,
# or an empty list. Nets with more than six pins (resets, clocks, enables)
# do not count.
proc facing_pin_place {inst lx ly ux uy reach} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 6} continue
    foreach other $iterms {
      if {![[[$other getInst] getMaster] isBlock]} continue
      set pin [$other getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$px < $lx - $reach || $px > $ux + $reach || $py < $ly || $py > $uy} continue
      lappend xs $px
      lappend ys $py
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc hold_in_box {name box prefixes} {
  global held_prefixes halo dbu
  set block [ord::get_db_block]
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  set members {}
  set occupants 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set plain [string map {\\ ""} [$inst getName]]
    lassign [$inst getLocation] x y
    if {[held_by $plain $prefixes]} {
      lappend members [list $x $y $inst]
    } elseif {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy && [$inst getPlacementStatus] eq "PLACED"
              && ![held_by $plain $held_prefixes]} {
      # The legalizer keeps every other cell out of the box, so the cells
      # already there join the group where they are. A cell that another box
      # holds is left for that box.
      $group addInst $inst
      incr occupants
    }
  }
  if {![llength $members]} {
    error "no cell for $name"
  }
  # A cell that meets the pins of the tile or the coded buffer beside the
  # box goes level with them, at the box's side that faces them. The rest
  # are spread evenly over the box by rank, so that the legalizer finds room
  # nearby and the placer's order survives on each axis. Spread by rank
  # alone (run top-final-3), the pair stages' registers stood up to 40 um
  # above or below the tile pins that they drive: their wires ran along the
  # strip, and the leg's branches all turned in at the strip's upper end,
  # where the global route overflowed and the detailed route left four
  # fifths of its violations.
  set count [llength $members]
  set rank 0
  foreach member [lsort -integer -index 0 $members] {
    dict set x_rank [lindex $member 2] $rank
    incr rank
  }
  set rank 0
  foreach member [lsort -integer -index 1 $members] {
    dict set y_rank [lindex $member 2] $rank
    incr rank
  }
  set aligned 0
  foreach member $members {
    set inst [lindex $member 2]
    $group addInst $inst
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set facing [facing_pin_place $inst $lx $ly $ux $uy [expr {$halo + round($dbu)}]]
    if {[llength $facing]} {
      lassign $facing px py
      set x [expr {min(max($px - $width / 2, $lx), $ux - $width)}]
      set y [expr {min(max($py - $height / 2, $ly), $uy - $height)}]
      incr aligned
    } else {
      set x [expr {$lx + int(double([dict get $x_rank $inst]) / $count * ($ux - $lx - $width))}]
      set y [expr {$ly + int(double([dict get $y_rank $inst]) / $count * ($uy - $ly - $height))}]
    }
    $inst setLocation $x $y
  }
  puts "place: $count cells held in $name, $aligned of them level with the macro pins they meet, with $occupants that were there"
}

# The placer leaves a few cells over the macros and in their halos, so the
# design is legalized once before the boxes are drawn. Those cells then sit
# in real rows, and the ones inside a box join its group.
detailed_placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "te_tile" && [regexp {^u_tile_(\d+)$} [$inst getName] -> tile]} {
    set tile_box($tile) [$inst getBBox]
  }
  if {$master eq "fakeram7_256x256" && [regexp {g_fetch\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    set buffer_box($tile) [$inst getBBox]
  }
}
# hub units
# The placer draws the sequencer, the configuration registers and parts of
# the spine root up the vertical leg towards the configuration port, and
# their wires to the hub then run down over tile 1, where only M7 is free.
# Every such cell above the hub strip is moved down into the hub, and so is
# a cell of the top's own glue logic whose nets meet only hub units (in run
# top-final-14 the OR of start_request and running stood between tiles 1
# and 3 and its net ran 108 um over tile 1). Put on one row at the hub's
# upper edge (run top-final-14), the 2,679 cells were legalised into a
# block of x 160 to 185 um, y 118 to 140 um around the sequencer and the
# configuration registers, where the detailed route left 2,148 of its 2,721
# violations after round 3 while the hub below it stood almost empty. So the
# cells are spread by rank over a band of the hub 30 um deep below its upper
# edge, and over the span of their own places (the 5th to 95th percentile,
# 5 um more on each side), in the placer's order on both axes: the higher a
# cell stood, the nearer the edge it goes.
set strip [expr {round(($hub_strip - $macro_halo) * $dbu)}]
set hub_top [expr {[$tile_box(0) yMin] - $strip - $halo}]
set hub_right [$tile_box(6) xMin]
set hub_band [expr {round(30.0 * $dbu)}]
set hub_units {u_sequencer/ u_spine/u_root/ u_drain/ u_ingress/ u_act_store/ u_offset_table/ u_reset/ u_cfg/}
proc hub_glue {inst hub_units} {
  if {[string first / [$inst getName]] >= 0} {
    return 0
  }
  set others 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {![held_by [string map {\\ ""} [[$other getInst] getName]] $hub_units]} {
        return 0
      }
      incr others
    }
  }
  return [expr {$others > 0}]
}
set pulled {}
set glue 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set plain [string map {\\ ""} [$inst getName]]
  if {[held_by $plain $hub_units]} {
    if {[held_by $plain {u_cfg/u_port/ u_cfg/u_link_}]} continue
  } elseif {[hub_glue $inst $hub_units]} {
    incr glue
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $hub_right && $y >= [$tile_box(0) yMin] - $halo} {
    lappend pulled [list $y $inst]
  }
}
set count [llength $pulled]
set xs [lsort -integer [lmap member $pulled { lindex [[lindex $member 1] getLocation] 0 }]]
set x_lo [expr {[lindex $xs [expr {$count / 20}]] - round(5.0 * $dbu)}]
set x_hi [expr {[lindex $xs [expr {$count - 1 - $count / 20}]] + round(5.0 * $dbu)}]
set rank 0
foreach member [lsort -integer -index 0 $pulled] {
  set inst [lindex $member 1]
  dict set y_depth $inst [expr {int(double($count - 1 - $rank) / max($count, 1) * $hub_band)}]
  incr rank
}
set rank 0
foreach member [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 1] getLocation] 0] - [lindex [[lindex $b 1] getLocation] 0]}}}} $pulled] {
  set inst [lindex $member 1]
  set width [[$inst getMaster] getWidth]
  set x [expr {min($x_lo + int(double($rank) / max($count, 1) * ($x_hi - $x_lo)), $hub_right - $width)}]
  $inst setLocation $x [expr {$hub_top - [[$inst getMaster] getHeight] - [dict get $y_depth $inst]}]
  incr rank
}
puts [format "place: hub cells spread over x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {double($x_lo) / $dbu}] [expr {double($x_hi) / $dbu}] \
  [expr {double($hub_top - $hub_band) / $dbu}] [expr {double($hub_top) / $dbu}]]
set pulled $count
puts "place: $glue cells of the top's glue logic meet only hub units"
puts "place: $pulled cells of the hub units moved down from the vertical leg"

set boxes {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {2 * $pair}]
  set right [expr {2 * $pair + 1}]
  set ly [$tile_box($left) yMin]
  set uy [$tile_box($left) yMax]
  lappend boxes strip_$left \
    [list [expr {[$tile_box($left) xMax] + $halo}] $ly [expr {[$buffer_box($left) xMin] - $halo}] $uy] \
    [list "u_spine/g_pair\[$pair\].g_side\[0\].u_pair/" "g_fetch\[$left\].u_fetch/"]
  lappend boxes strip_$right \
    [list [expr {[$buffer_box($right) xMax] + $halo}] $ly [expr {[$tile_box($right) xMin] - $halo}] $uy] \
    [list "u_spine/g_pair\[$pair\].g_side\[1\].u_pair/" "g_fetch\[$right\].u_fetch/"]
}
# The leg stages sit at the foot of their legs, under or over the coded
# buffers' columns, so that every leg wire runs up a column to the pair
# stages on both sides of it: the vertical one in the hub strip under pair 0,
# the horizontal one in the spine channel over pair 3.
lappend boxes leg_vertical \
  [list [$buffer_box(0) xMin] [expr {[$tile_box(0) yMin] - $strip}] \
    [$buffer_box(1) xMax] [expr {[$tile_box(0) yMin] - $halo}]] \
  [list "u_spine/u_leg_vertical/"]
set channel [expr {round(($spine_channel - $core_margin - $macro_halo) * $dbu)}]
lappend boxes leg_horizontal \
  [list [$buffer_box(6) xMin] [expr {[$tile_box(6) yMax] + $halo}] \
    [$buffer_box(7) xMax] [expr {[$tile_box(6) yMax] + $channel}]] \
  [list "u_spine/u_leg_horizontal/"]
# The port of the configuration interface shares the channel under pair 2
# with the upper slice, so the AXI4-Lite wires come straight down from
# their pins over the coded buffers and need no horizontal track there.
foreach {name below units} {lower 0 {u_cfg/u_link_lower/} upper 2 {u_cfg/u_link_upper/ u_cfg/u_port/}} {
  set above [expr {$below + 2}]
  lappend boxes cfg_$name \
    [list [expr {[$tile_box($below) xMax] + $halo}] [expr {[$tile_box($below) yMax] + $halo}] \
      [expr {[$tile_box([expr {$below + 1}]) xMin] - $halo}] [expr {[$tile_box($above) yMin] - $halo}]] \
    $units
}
set held_prefixes {}
foreach {name box prefixes} $boxes {
  lappend held_prefixes {*}$prefixes
}
foreach {name box prefixes} $boxes {
  hold_in_box $name $box $prefixes
}
detailed_placement

# The boxes have done their work once the cells are legal in them. Repair
# buffers join no group and would be barred from the strips, so the groups
# and regions are removed before repair.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# leg and return repeaters
# Every wire from a leg stage gets a repeater just outside each pair that it
# feeds, straight above or below its leg register: in the hub strip under
# pair 0, the channels under pairs 1 and 2, and the spine channel over pair
# 3. From there each branch runs along a buffer column and turns once into
# each fetch strip. Repair would put its own buffers on the wires' Steiner
# points over the coded buffers, and the legalizer would pull them, and the
# wires with them, into a fetch strip. Returns to the hub get the same
# treatment the other way: those of pairs 0 to 2 a repeater in the hub strip
# straight under their fetch strip, so that they come down the strip and
# turn in the hub strip and not over tile 1, and those of pair 3 one in the
# spine channel above their strip and one at the hub's edge, so that they
# reach the hub along the channel and not across tile 6.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Buffers the given loads of their net at (x, y) um and returns the new
# buffer's input.
proc add_repeater {loads x y} {
  set pins [lmap iterm $loads { sta_pin $iterm }]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list $x $y] -buffer_name leg_repeater -net_name leg_trunk
  set buffer [[output_iterm [[lindex $loads 0] getNet]] getInst]
  return [$buffer findITerm A]
}

set edge_y(0) [expr {double([$tile_box(0) yMin] - $halo) / $dbu - 0.5}]
set edge_y(1) [expr {([$tile_box(0) yMax] + [$tile_box(2) yMin]) / 2.0 / $dbu}]
set edge_y(2) [expr {([$tile_box(2) yMax] + [$tile_box(4) yMin]) / 2.0 / $dbu}]
set edge_y(3) [expr {double([$tile_box(6) yMax] + $halo) / $dbu + 0.5}]
set legs {}
set returns {}
foreach net [$block getNets] {
  set driver [output_iterm $net]
  if {$driver eq ""} continue
  set source [plain_name [$driver getInst]]
  set loads [dict create]
  set hub_loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set name [plain_name [$iterm getInst]]
    if {[regexp {^u_spine/g_pair\[(\d)\]\.} $name -> pair]} {
      dict lappend loads $pair $iterm
    } elseif {[held_by $name {u_spine/u_root/}]} {
      lappend hub_loads $iterm
    }
  }
  if {[dict size $loads] && [held_by $source {u_spine/u_leg_}]} {
    lappend legs $driver $loads
  } elseif {[llength $hub_loads] && [regexp {^(?:u_spine/g_pair\[(\d)\]\.g_side\[(\d)\]|g_fetch\[(\d)\])\.} $source -> pair side tile]} {
    if {$pair eq ""} {
      set pair [expr {$tile / 2}]
      set side [expr {$tile % 2}]
    }
    lappend returns $driver $hub_loads $pair $side
  }
}
set repeaters 0
foreach {driver loads} $legs {
  set x [expr {double([lindex [[$driver getInst] getLocation] 0]) / $dbu}]
  set next {}
  foreach pair {3 2 1 0} {
    if {![dict exists $loads $pair]} continue
    set branch [dict get $loads $pair]
    if {$pair == 1 && $next ne ""} {
      lappend branch $next
    }
    set next [add_repeater $branch $x $edge_y($pair)]
    incr repeaters
  }
}
# Returns of pairs 1 and 2 leave their strip in the channel under their
# pair and come down over the coded buffers' column beside it, so that
# they cross no other pair's strip. Brought down the strips, they ran
# through pair 0's strips where the global route overflows (681 gcell
# edges in all). Moved, they left that overflow as it was (716), so the
# pair stage's own wires cause it.
set hub_edge [expr {double($hub_right) / $dbu - 3.0}]
foreach {driver loads pair side} $returns {
  set x [expr {double([lindex [[$driver getInst] getLocation] 0]) / $dbu}]
  if {$pair == 3} {
    set loads [list [add_repeater $loads $hub_edge $edge_y(3)]]
    incr repeaters
    add_repeater $loads $x $edge_y(3)
  } elseif {$pair > 0} {
    set tile [expr {2 * $pair + $side}]
    if {$side == 0} {
      set x [expr {double([$buffer_box($tile) xMin]) / $dbu + 3.0}]
    } else {
      set x [expr {double([$buffer_box($tile) xMax]) / $dbu - 3.0}]
    }
    set loads [list [add_repeater $loads $x $edge_y(0)]]
    incr repeaters
    add_repeater $loads $x $edge_y($pair)
  } else {
    add_repeater $loads $x $edge_y(0)
  }
  incr repeaters
}
puts "place: $repeaters repeaters on [expr {[llength $legs] / 2}] leg wires and [expr {[llength $returns] / 4}] returns"
detailed_placement

# scan chains
# Bits 16 to 18 carry the top's core_clk flops and bit 19 its cfg_clk flops.
# The snake runs up and down columns split at the edges of the coded buffer
# columns and at the inner corner, so that no chain wire crosses a tile or
# a pair of coded buffers sideways.
set edges [lmap edge [list [$buffer_box(0) xMin] [$buffer_box(1) xMax] $hub_right \
  [$buffer_box(6) xMin] [$buffer_box(7) xMax]] { expr {double($edge) / $dbu} }]
stitch_scan_chains core_clk {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}} 2.16 $edges
stitch_scan_chains cfg_clk {{scan_in[19] scan_out[19]}} 2.16 $edges

# port buffers
# buffer_ports skips scan_en, which case analysis holds, and repair buffers
# it below with the rest of its net.
buffer_ports

# The tiles' scan inputs: each of the 16 nets runs from its port's input
# buffer on the bottom edge straight to a tile's scan_in pin, 190 to 470 um
# away. The tile's views give their input pins no slew limit, so repair
# leaves these nets alone, and on an earlier route 13 of them reached the
# pin at 458 to 1,257 ps at SS (design review, item O). Each gets a chain
# of BUFx4f repeaters along an L path with no segment much over 130 um: up
# from the driver to the band between the foot's macros and the pairs, along
# it to the middle of the strip that the pin faces, then up that strip's
# column, with a station in each 12 um channel between pairs that it
# crosses.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set route_y [expr {([$tile_box(6) yMax] + [$tile_box(0) yMin]) / 2}]
set channels [list [expr {([$tile_box(0) yMax] + [$tile_box(2) yMin]) / 2}] \
                   [expr {([$tile_box(2) yMax] + [$tile_box(4) yMin]) / 2}]]
set step [expr {130 * $dbu}]
set strip_half [expr {round(6.05 * $dbu)}]
set scan_repeaters 0
foreach tile {0 1 2 3 4 5 6 7} {
  set tile_inst [$block findInst u_tile_$tile]
  foreach bit {0 1} {
    set sink [$tile_inst findITerm "scan_in\[$bit\]"]
    set net [$sink getNet]
    set driver [output_iterm $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
      error "place: the scan_in\[$bit\] net of u_tile_$tile is not a net from one driver to the tile"
    }
    lassign [iterm_xy $driver] dx dy
    lassign [iterm_xy $sink] px py
    # the pin's strip: right of a pin on the tile's right edge, else left
    if {abs($px - [$tile_box($tile) xMax]) < abs($px - [$tile_box($tile) xMin])} {
      set cx [expr {[$tile_box($tile) xMax] + $strip_half}]
    } else {
      set cx [expr {[$tile_box($tile) xMin] - $strip_half}]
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
    # inserted from the tile's end, each repeater driving the last one added
    set loads [list [sta_pin $sink]]
    foreach station [lreverse $stations] {
      lassign $station x y
      set added [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_repeater -net_name scan_in_chain]
      set loads [list [sta_pin [[sta::sta_to_db_inst $added] findITerm A]]]
      incr scan_repeaters
    }
  }
}
puts "place: $scan_repeaters repeaters on the tiles' 16 scan inputs"
# Port buffers on the edges of the tiles' columns lie up to 60 um from the
# nearest free row.
detailed_placement -max_displacement {60 60}

# electrical repair and legalization
# repair_design leaves nets under case analysis alone, so scan_en is released
# while its fanout to every scan flop is buffered. Repeaters on the long
# spine and stream nets can land over a tile, up to 42 um from the nearest
# row, beyond the legalizer's default reach, and the slews they leave after
# that move are repaired in a second round.
# Repair's new cells are legalised first with every other cell locked and
# the fetch strips of pairs 0 to 2 blocked (between a tile and its coded
# buffer). Legalised with the strips open, 161 of them, the middle
# repeaters of straight nets from the hub to the channel above pair 0 that
# run over fetch unit 0's coded buffer, were moved 17 to 35 um into pair
# 0's strips, which serve neither their drivers nor their sinks, and the
# router's last markers lay there (design review, item P; run
# top-strips-1, which left none there at unchanged setup, hold and area).
# Where no legal site lies within the first reach, a wider one is tried,
# and failing that the cells are legalised with the strips open.
proc box_of {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set round 0} {$round < 2} {incr round} {
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair $inst 1
  }
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set blockages {}
  foreach pair {0 1 2} {
    set left [expr {2 * $pair}]
    set right [expr {2 * $pair + 1}]
    lassign [box_of u_tile_$left] -> -> tlx1 ->
    lassign [box_of u_tile_$right] trx0 -> -> ->
    lassign [box_of "g_fetch\\\[$left\\\].u_fetch/u_buffer/u_macro"] fax0 fay0 -> fay1
    lassign [box_of "g_fetch\\\[$right\\\].u_fetch/u_buffer/u_macro"] -> -> fbx1 ->
    lappend blockages [odb::dbBlockage_create $block $tlx1 $fay0 $fax0 $fay1]
    lappend blockages [odb::dbBlockage_create $block $fbx1 $fay0 $trx0 $fay1]
  }
  set locked {}
  set new_cells 0
  foreach inst [$block getInsts] {
    if {[dict exists $before_repair $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr new_cells
    }
  }
  set failed 1
  foreach reach {{80 80} {200 100}} {
    set failed [catch {detailed_placement -max_displacement $reach} message]
    if {!$failed} break
    puts "place: round $round, no legal site outside the strips within $reach um ($message)"
  }
  puts "place: round $round, $new_cells cells from repair_design, legalised [expr {$failed ? {with the strips open} : {with the strips blocked}}]"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  detailed_placement -max_displacement {60 60}
}

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_constraints

write_db build/te_top/place.odb
write_def build/te_top/place.def

# trial timing
file mkdir build/te_top/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > build/te_top/reports/place_paths.rpt
report_path_list build/te_top/reports/place_path_list.rpt 50
report_vt_share build/te_top/reports/place_vt.rpt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
