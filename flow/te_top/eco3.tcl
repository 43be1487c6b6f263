# third ECO round on the routed top: a repeater on each net whose routed
# length breaks the slew limit, the hold misses that the second ECO
# stage's route left repaired with delay cells, the nets of the second
# ECO stage's router markers and the nets that an earlier stage's global
# route sent round a tile routed again, with every other wire kept
#
# The second ECO stage routes every net again from the guides. Its sign-off
# run (top-final-8) passed setup, hold and capacitance at every corner and
# found 11 pins over the 320 ps slew limit at SS, on 8 nets: leg and return
# nets of 77 to 192 um whose wire gives most of the slew (a BUFx4f and two
# BUFx8 each drive a 190 um trunk at 411, 399 and 326 ps), and two INVx1
# leg drivers whose own outputs are over the limit. A stronger driver does
# not bring the first kind under, so each such net gets one repeater: at
# the point off the macros that shortens the longer of its two stages
# most, or beside a driver that is itself too weak. Their paths have 280 ps or more of setup slack and 55
# ps or more of hold slack at SS in that run, so a repeater's delay is of
# no account.
#
# The route of every net takes three hours at 12 threads, and three such
# routes each left 4 to 9 markers in the 2 um halo of fetch unit 0's coded
# buffer. So this stage keeps every wire but those of the nets it changes,
# of the nets on the cells that abut a new repeater, whose pin access the
# router computes anew (DRT-1231 in run top-final-5), and of the nets that
# the second ECO stage's router markers name. Such routes took up the
# wires of 178, 255 and 235 nets in runs top-final-9, top-final-12 and
# top-final-15 and ended with 10, 0 and 0 violations; those of runs
# top-final-5 and top-final-7 took up 552 and 1,429 and did not converge.
# With more than 300 nets without a wire, the stage takes up every wire and
# routes every net again from the guides, as the first two stages do
# (below).
#
# Nets whose guides the earlier stages' incremental global routes sent
# round a tile are routed again over the box of their own pins (below).
source flow/te_top/settings.tcl
source flow/scripts/reports.tcl
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner slow build/te_tile/views/te_tile_ss.lib
read_liberty -corner fast build/te_tile/views/te_tile_ff.lib
read_db build/te_top/eco2.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit has one extraction rule set, so both corners read one SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner build/te_top/eco3.spef
}
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
set_cmd_units -time ps

proc eco_summary {stage} {
  set slews [sta::max_slew_violation_count]
  puts [format "eco3 %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew violations" $stage \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}] [expr {[sta::total_negative_slack_cmd min] / 1e-12}] $slews]
}
eco_summary before
report_check_types -max_slew -max_capacitance -violators -max_count 60 -no_line_splits

# Guides far beyond a net's pins
# The incremental global route of an ECO stage sees the capacity that the
# kept routes use, and where pair 0's channel between tiles 0 and 1 is full
# it sends a changed net round a tile. On run top-final-15 the route
# stage's global route took no net's guides more than 41 um beyond the box
# of its pins; the first ECO stage's incremental route took 51 nets 89 to
# 96 um beyond theirs, round tile 0 or tile 1 (ECO2's timer then read
# setup -177.0 ps and slews up to 1,361 ps on them), and the second
# stage's left 16 such nets. Such a net is not given a repeater here, its
# wires are taken up, and after this stage's global route every net whose
# guides reach more than 60 um beyond its pins gets new guides over the
# box of its pins grown by one gcell, M1 to M7, as for a guide over a tile
# (eco_tile_guides.tcl). Nets with a port or a clock are left as they are
# and named.
set detour_limit [expr {60 * $dbu}]
proc eco3_pin_box {net} {
  set x0 1e15
  set y0 1e15
  set x1 -1e15
  set y1 -1e15
  set pins 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  if {$pins < 2} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}
# nets whose guides reach more than $limit beyond the box of their pins,
# as a dict of name to distance in DBU
proc eco3_detours {block limit} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set pins [eco3_pin_box $net]
    if {$pins eq {}} continue
    lassign $pins x0 y0 x1 y1
    set reach 0
    foreach guide $guides {
      set box [$guide getBox]
      set reach [expr {max($reach, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
    }
    if {$reach > $limit} {
      dict set found [$net getName] $reach
    }
  }
  return $found
}
set detoured [eco3_detours $block $detour_limit]
puts "eco3: [dict size $detoured] nets with guides more than [expr {$detour_limit / $dbu}] um beyond their pins"

# Nets over the threshold at SS. On the route of top-final-8 this stage's
# extraction gave the sign-off run's slews within 0.1 ps (326.3 ps at
# leg_repeater24202/A in both), and a kept wire keeps its slew, so 310 ps
# leaves 10 ps. At 300 ps, 5 more nets came in, each under 309 ps, four of
# them beside fetch unit 0's coded buffer, where the router's last markers
# lie.
set slew_threshold 310.0
set repeater_master BUFx4f_ASAP7_75t_L
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
# a pin's timing object, found through its instance, since the names of
# the tiles' and SRAMs' bus pins and of escaped instances differ between
# the database and the timer
proc sta_pin {iterm} {
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  error "eco3: no timing pin for [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
proc pin_name {iterm} {
  return [get_full_name [sta_pin $iterm]]
}
proc pin_slew {iterm} {
  set slew [get_property [sta_pin $iterm] slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    # The SRAMs' and the tiles' pins are left out: the tiles' views give
    # their inputs no slew limit, and the scan inputs' long nets to them
    # (up to 1,257 ps on this extraction) are a finding of their own.
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [pin_slew $iterm]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$driver eq "" || $worst <= $slew_threshold} continue
  # a net sent round a tile is routed again over its own pins instead
  if {[dict exists $detoured [$net getName]]} continue
  if {[[[$driver getInst] getMaster] isBlock]} continue
  lappend candidates [list $net $driver $worst]
}
puts "eco3: [llength $candidates] nets with a standard cell's pin over $slew_threshold ps"

global_route -start_incremental

# Places where no standard cell goes: the SRAMs and tiles grown by their
# halo, and the hard placement blockages.
set keep_out {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  lappend keep_out [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
                      [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set b [$blockage getBBox]
  lappend keep_out [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc eco3_free {x y} {
  global keep_out core_box
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
    return 0
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
# A repeater's place: of the points on a 1 um grid over the box of the
# net's pins that lie off every macro and blockage, the one whose longer
# stage is the shortest, the driver's (to the repeater and to the sinks it
# keeps) or the repeater's (to the sinks nearer it than the driver, which
# move to it); ties go to the shorter sum of the two. The legaliser then
# moves it to the nearest free site.
proc eco3_repeater_point {dx dy sinks} {
  global dbu
  set x0 $dx; set x1 $dx; set y0 $dy; set y1 $dy
  foreach sink $sinks {
    lassign $sink iterm sx sy
    set x0 [expr {min($x0, $sx)}]; set x1 [expr {max($x1, $sx)}]
    set y0 [expr {min($y0, $sy)}]; set y1 [expr {max($y1, $sy)}]
  }
  set best ""
  for {set x $x0} {$x <= $x1} {incr x $dbu} {
    for {set y $y0} {$y <= $y1} {incr y $dbu} {
      if {![eco3_free $x $y]} continue
      set driven [expr {abs($x - $dx) + abs($y - $dy)}]
      set kept 0
      set moved 0
      foreach sink $sinks {
        lassign $sink iterm sx sy
        set to_repeater [expr {abs($sx - $x) + abs($sy - $y)}]
        set to_driver [expr {abs($sx - $dx) + abs($sy - $dy)}]
        if {$to_repeater < $to_driver} {
          set moved [expr {max($moved, $to_repeater)}]
        } else {
          set kept [expr {max($kept, $to_driver)}]
        }
      }
      if {$moved == 0} continue
      set longer [expr {max($driven, $kept, $moved)}]
      set sum [expr {max($driven, $kept) + $moved}]
      if {$best eq "" || $longer < [lindex $best 0] || ($longer == [lindex $best 0] && $sum < [lindex $best 1])} {
        set best [list $longer $sum $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "eco3: no free point for a repeater in the box of the pins of the driver at ([expr {$dx / $dbu}], [expr {$dy / $dbu}]) um"
  }
  return [lrange $best 2 3]
}

# one repeater a net (above); the sinks nearer it than the driver move to it
set repeaters {}
set touched {}
set index 0
foreach item $candidates {
  lassign $item net driver worst
  lassign [pin_xy $driver] dx dy
  set far_distance 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [pin_xy $iterm] sx sy
    set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
    lappend sinks [list $iterm $sx $sy]
    if {$distance > $far_distance} {
      set far_distance $distance
      set fx $sx
      set fy $sy
    }
  }
  # A driver whose own output is over 250 ps is too weak for its load
  # (INVx1 on the leg's 92 and 100 um nets over a coded buffer, where the
  # middle of the span lies over the SRAM): the repeater goes 3 um from
  # the driver towards the far sink and drives the span itself.
  set driver_slew [pin_slew $driver]
  if {$driver_slew > 250.0} {
    set fraction [expr {min(0.5, 3.0 * $dbu / double($far_distance))}]
    set mx [expr {round($dx + $fraction * ($fx - $dx))}]
    set my [expr {round($dy + $fraction * ($fy - $dy))}]
  } else {
    lassign [eco3_repeater_point $dx $dy $sinks] mx my
  }
  set moved {}
  foreach sink $sinks {
    lassign $sink iterm sx sy
    if {abs($sx - $mx) + abs($sy - $my) < abs($sx - $dx) + abs($sy - $dy)} {
      lappend moved [sta_pin $iterm]
    }
  }
  puts [format "eco3: %s (%s, %s, %.1f ps at its output) at %.1f ps, span %.1f um, %d of %d sinks to a repeater at (%.1f, %.1f) um" \
    [$net getName] [pin_name $driver] [[[$driver getInst] getMaster] getName] $driver_slew $worst \
    [expr {double($far_distance) / $dbu}] [llength $moved] [llength $sinks] \
    [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
  if {$far_distance < 20 * $dbu || [llength $moved] == 0} {
    error "eco3: [$net getName] is over the limit with its sinks within 20 um of its driver; it needs a stronger driver, which this stage does not give"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched [$net getName]
  set name eco3_repeater_$index
  # insert_buffer appends a number to both names
  set added [insert_buffer -buffer_cell $repeater_master -load_pins $moved -location [list [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]] \
    -buffer_name $name -net_name eco3_leg_$index]
  set inst [sta::sta_to_db_inst $added]
  set out [[$inst findITerm Y] getNet]
  lappend touched [$out getName]
  lappend repeaters $inst
  incr index
}
puts "eco3: [llength $repeaters] repeaters"

# Hold on the second ECO stage's route: its repair predicted +8.0 ps on
# the first stage's extraction, and the route of every net that followed
# left -6.9 ps (tns -19.2 ps) in this stage's timer on run top-final-12.
# The kit's delay cells repair it here with 8 ps kept, as in the second
# stage, without giving up setup slack; the buffers are legalised and
# routed with the repeaters, every other wire kept, so the prediction
# holds for all but the nets taken up.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
eco_summary repeaters
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -repair_tns 100
set_dont_use $dont_use
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend repeaters $inst
    incr hold_cells
  }
}
puts "eco3: $hold_cells new or resized cells from the hold repair"
eco_summary "hold repaired"

# New cells are legalised with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $repeaters $inst] >= 0} continue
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
  puts "eco3: repeaters found no legal sites within $reach um ($message)"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error "eco3: repeaters found no legal sites with every other cell locked"
}
global_connect
check_placement -verbose

# Nets whose wires are taken up: the repeaters' two nets each, the nets on
# the cells that abut a repeater in its row (their pins' access is
# computed anew), and the nets of the second ECO stage's router markers.
# A margin of 2 um all round named 1,157 nets for 13 repeaters.
set margin [expr {$dbu / 2}]
# standard cells by the bottom of their box, read once: the hold repair
# adds tens of cells, and a pass over every instance for each took minutes
set by_row [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock]} continue
  set obox [$other getBBox]
  dict lappend by_row [$obox yMin] [list $other [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
}
set tallest 0
foreach master_name [lsort -unique [dict values $masters_before]] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master ne "NULL" && ![$master isBlock] && [$master getHeight] > $tallest} {
    set tallest [$master getHeight]
  }
}
foreach inst $repeaters {
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] + 10}] \
             [expr {[$box xMax] + $margin}] [expr {[$box yMax] - 10}]] x0 y0 x1 y1
  puts [format "eco3: %s placed at (%.2f, %.2f) um" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set near {}
  dict for {row cells} $by_row {
    if {$row > $y1 || $row < $y0 - $tallest} continue
    lappend near {*}$cells
  }
  foreach item $near {
    lassign $item other ox0 oy0 ox1 oy1
    if {$ox1 < $x0 || $ox0 > $x1 || $oy1 < $y0 || $oy0 > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
# the nets sent round a tile (above)
lappend touched {*}[dict keys $detoured]
set markers 0
set report [open build/te_top/reports/eco2_drc.rpt]
while {[gets $report line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend touched $name
    incr markers
  }
}
close $report
# The router stops with DRT-1231 (a pin without an access point) on pins
# of pair registers far from any change whose nets kept their wires: the SE
# pin of pair_data[139] in pair 2's left stage at the start of round 0 on
# the route of top-final-5, and the SI pin of pair_data[146] in pair 3's
# right stage at 70% of round 0 in this stage's first attempt. The wires of
# every net on such a cell and on the cells within 1 um of it are taken up.
source flow/te_top/eco3_nets_around.tcl
foreach pin_name {
  {u_spine/g_pair\[2\].g_side\[0\].u_pair/pair_data\[139\]$_DFF_P_/SE}
  {u_spine/g_pair\[3\].g_side\[1\].u_pair/pair_data\[146\]$_DFF_P_/SI}
} {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco3: pin $pin_name not found"
  }
  lappend touched {*}[nets_around $block $iterm]
}

set taken 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco3: net $name of the marker report is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco3: wires of $taken nets taken up ([llength [lsort -unique $touched]] named, $markers marker sources)"

global_route -end_incremental
# guides that the global route laid over a tile (eco_tile_guides.tcl)
source flow/te_top/eco_tile_guides.tcl
# Guides far beyond a net's pins, after this stage's global route (above)
set redrawn 0
dict for {name reach} [eco3_detours $block $detour_limit] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
    puts [format "eco3: %s has guides %.1f um beyond its pins and a port or a clock; left as it is" $name [expr {double($reach) / $dbu}]]
    continue
  }
  lassign [eco3_pin_box $net] px0 py0 px1 py1
  set ix0 [expr {max(0, [eco_grid_index $eco_tile_grid_x $px0] - 1)}]
  set iy0 [expr {max(0, [eco_grid_index $eco_tile_grid_y $py0] - 1)}]
  set ix1 [expr {min([llength $eco_tile_grid_x] - 1, [eco_grid_index $eco_tile_grid_x $px1] + 1)}]
  set iy1 [expr {min([llength $eco_tile_grid_y] - 1, [eco_grid_index $eco_tile_grid_y $py1] + 1)}]
  set die [$block getDieArea]
  set x1 [expr {$ix1 + 1 < [llength $eco_tile_grid_x] ? [lindex $eco_tile_grid_x [expr {$ix1 + 1}]] : [$die xMax]}]
  set y1 [expr {$iy1 + 1 < [llength $eco_tile_grid_y] ? [lindex $eco_tile_grid_y [expr {$iy1 + 1}]] : [$die yMax]}]
  set box [odb::new_Rect [lindex $eco_tile_grid_x $ix0] [lindex $eco_tile_grid_y $iy0] $x1 $y1]
  set own {}
  foreach iterm [$net getITerms] {
    lappend own [$iterm getInst]
  }
  set over ""
  foreach {tile tile_box} $eco_tile_boxes {
    if {[lsearch -exact $own $tile] >= 0} continue
    if {[eco_tile_depth $box $tile_box] > $eco_tile_gcell} {
      set over [$tile getName]
    }
  }
  if {$over ne ""} {
    puts [format "eco3: %s has guides %.1f um beyond its pins, whose box lies over %s; left as it is" $name [expr {double($reach) / $dbu}] $over]
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set tech [[ord::get_db] getTech]
  foreach {layer via} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr redrawn
  puts [format "eco3: %s had guides %.1f um beyond its pins; new guides over (%.2f, %.2f) to (%.2f, %.2f) um" \
    $name [expr {double($reach) / $dbu}] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts "eco3: $redrawn nets with guides far beyond their pins, redrawn"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco3: $unrouted nets without a wire before the detailed route"
write_db build/te_top/eco3_placed.odb
