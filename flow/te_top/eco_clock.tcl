# clock-pin stage, after the third ECO stage: a register whose clock pin
# hangs on a clock trunk (a net that also drives the clock tree's
# buffers) is moved to the leaf net of the nearest of those buffers, so
# that its clock pin sees a leaf's slew; the two nets are routed again,
# every other wire kept (eco_route.tcl, one attempt a process).
#
# The clock tree's repair left u_reset/cfg_port_rst_n, the reset
# synchroniser of the configuration port, on the cfg_clk trunk net28697,
# 55 um from its driver, beside the five leaf buffers clkbuf_leaf_42 to 46:
# its clock pin saw 102.67 ps at TT against the 60 ps limit, the only pin
# over of 11,481 (run top-final-16's sign-off run). On a leaf its clock
# comes one leaf buffer later, as for the other cfg_clk registers; the
# stage's timer is read before and after, and hold is repaired with the
# kit's delay cells if the move leaves less than 8 ps.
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
# the third stage's route, extracted (eco_check_extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner build/te_top/eco_clock.spef
}
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
set_cmd_units -time ps

proc summary {stage} {
  puts [format "eco_clock %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew violations" $stage \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}] [expr {[sta::total_negative_slack_cmd min] / 1e-12}] \
    [sta::max_slew_violation_count]]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
summary before

# registers' clock pins, as the timer names them
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  # standard cells only: the tiles' and SRAMs' clock pins hang where the
  # clock tree balanced them
  if {$iterm ne "NULL" && $iterm ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
    dict set clock_pins $iterm [get_full_name $pin]
  }
}
puts "eco_clock: [dict size $clock_pins] register clock pins"

# a clock buffer: a sink of a net whose output net reaches register clock pins
proc leaf_net {iterm} {
  global clock_pins
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} continue
    set net [$out getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[dict exists $clock_pins $sink]} {
        return $net
      }
    }
  }
  return ""
}

global_route -start_incremental
set moved {}
set touched {}
dict for {iterm name} $clock_pins {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lassign [pin_xy $iterm] px py
  set best ""
  foreach sink [$net getITerms] {
    if {$sink eq $iterm || [$sink isOutputSignal]} continue
    set leaf [leaf_net $sink]
    if {$leaf eq "" || $leaf eq $net} continue
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_xy $driver] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf $driver]
    }
  }
  if {$best eq ""} continue
  lassign $best distance leaf driver
  set slew [get_property [get_pins $name] slew_max]
  # Moved: a pin over the clock-pin slew limit of 60 ps (set at TT; SS is
  # the slower) whose nearest leaf buffer is within 30 um. The others stay
  # where the tree put them: on run top-final-16's third stage, two gated
  # data-clock pins in the root, at 30.9 ps and at 60.3 ps with the nearest
  # leaf buffer 76 um away, both under the limit at TT in the sign-off run.
  set move [expr {$slew > 60.0 && $distance <= 30 * $dbu}]
  puts [format "eco_clock: %s on the trunk %s, %.1f ps at SS, nearest leaf %s %.1f um away: %s" \
    $name [$net getName] $slew [$leaf getName] [expr {double($distance) / $dbu}] [expr {$move ? "moved" : "left"}]]
  if {$move} {
    lappend moved [list $iterm $name $net $leaf $driver $distance]
  }
}
puts "eco_clock: [llength $moved] register clock pins moved to a leaf"
# with none to move, the third stage's database is passed on as it is and
# the Makefile runs no route
if {[llength $moved] == 0} {
  puts "eco_clock: nothing to move; the third ECO stage's database is passed on"
  write_db build/te_top/eco_clock.odb
  exit 0
}
foreach item $moved {
  lassign $item iterm name net leaf driver distance
  $iterm disconnect
  $iterm connect $leaf
  lappend touched $net $leaf
}
set taken 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco_clock: wires of $taken nets taken up"
summary moved
foreach item $moved {
  lassign $item iterm name
  set inst_name [[$iterm getInst] getName]
  report_checks -path_delay min -through [get_pins $name] -format end
  report_checks -path_delay min -to [get_cells $inst_name] -format end
  report_checks -path_delay max -from [get_cells $inst_name] -format end
}

# hold with 8 ps kept, as in the ECO stages, without giving up setup
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -repair_tns 100
set_dont_use $dont_use
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  }
}
puts "eco_clock: [llength $new_cells] new or resized cells from the hold repair"
summary "hold repaired"
if {[llength $new_cells] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement {40 10}} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "eco_clock: hold cells found no legal sites: $message"
  }
  foreach inst $new_cells {
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_connect
global_route -end_incremental
source flow/te_top/eco_tile_guides.tcl
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_clock: $unrouted nets without a wire before the detailed route"
write_db build/te_top/eco_clock_placed.odb
