# second ECO round on the routed top: names, drive, slew, capacitance and
# hold on the extracted route of the first ECO stage (eco.tcl), then every
# net routed again from the guides
#
# The first ECO stage routes every net again from the guides, so its own
# repair was judged on the detail stage's routes, and the nets that its
# route laid differently were not. Its sign-off run (top-final-7) found 40
# pins over the slew limit at SS (worst 701 ps, a scan flop in fetch unit 1
# driving a 52 um net), one over the capacitance limit, 5 hold misses at
# FF on cfg_clk (the clock net it split added 28 ps to one half of a leaf
# level), 5 router markers at pair 0's left coded buffer, and ten nets that
# share their names with the port registers' delay buffers.
source flow/te_top/settings.tcl
source flow/scripts/reports.tcl
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner slow build/te_tile/views/te_tile_ss.lib
read_liberty -corner fast build/te_tile/views/te_tile_ff.lib
read_db build/te_top/eco.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# Net names
# The first ECO stage named each port register's delay buffer and its
# output net alike (port_clock_delay_N) up to the layout of run
# top-final-10; it now adds _net itself. A netlist with one name declared
# twice is refused by a Verilog reader, and a SPEF reader takes the net's
# nodes for the instance's pins, so the nets lose their parasitics. Every
# net that still shares an instance's name gets _net added; nothing else
# changes.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL"} {
    error "eco2: cannot rename net $name, $new exists"
  }
  $net rename $new
  incr renamed
}
puts "eco2: $renamed nets that shared an instance's name renamed"

# The kit has one extraction rule set, so both corners read one SPEF. It
# was extracted before the renaming, so the renamed nets (a few um each,
# between abutting buffers and to their register) are left without
# parasitics here, as they were in the sign-off run of top-final-7.
foreach corner {slow fast} {
  read_spef -corner $corner build/te_top/eco2.spef
}
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
set_cmd_units -time ps

proc eco_summary {stage} {
  set slews [sta::max_slew_violation_count]
  puts [format "eco2 %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew violations" $stage \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}] [expr {[sta::total_negative_slack_cmd min] / 1e-12}] $slews]
}
eco_summary before
report_check_types -max_slew -max_capacitance -violators -max_count 60 -no_line_splits
report_clock_spread core_clk
report_clock_spread cfg_clk
set eco_port_skew_probe 1
source flow/te_top/eco_port_skew.tcl
set port_regs [eco_port_registers $block]
eco_port_spread $port_regs before

# Every cell's master and place are noted, so that new, resized and moved
# cells are legalised and counted.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Drive of nets near the slew limit
# Every net is routed again below, and the first ECO stage's route of every
# net showed how far a route can move: 17 of the 40 pins over the limit in
# its sign-off run were on nets that its repair had judged within it (the
# scan flop cw_weight[89] of fetch unit 1, an SDFHx1, then drove 47.7 fF
# through a detour in pair 0's fetch strips, 701 ps). So a driver whose
# sinks see more than 90% of the limit on this route is given about twice
# its drive, in the same family and threshold voltage, before the repair
# below. A stronger driver adds no cell and no pin in strips where each
# buffer made the route harder (run top-final-6). On the extracted route
# of top-final-7, 187 nets were over 288 ps.
set drive_threshold 288.0
set library_sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z0-9]+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $name match family whole fraction f vt]} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    set size [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
    dict lappend library_sizes $family,$vt [list $size $master]
  }
}
proc eco_stronger {master} {
  upvar #0 library_sizes library_sizes
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] match family whole fraction f vt]} {
    return NULL
  }
  if {![dict exists $library_sizes $family,$vt]} {
    return NULL
  }
  set size [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  set best NULL
  set larger {}
  foreach item [lsort -real -index 0 [dict get $library_sizes $family,$vt]] {
    lassign $item other candidate
    if {$other > $size} {
      lappend larger $item
    }
  }
  foreach item $larger {
    if {[lindex $item 0] >= 2 * $size} {
      return [lindex $item 1]
    }
  }
  if {[llength $larger] > 0} {
    return [lindex [lindex $larger end] 1]
  }
  return NULL
}
set upsized 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$driver eq "" || $worst <= $drive_threshold} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set stronger [eco_stronger $master]
  if {$stronger eq "NULL" || ![$inst swapMaster $stronger]} {
    incr kept
    puts [format "eco2: %s (%s) drives %s at %.1f ps, no stronger cell" [$inst getName] [$master getName] [$net getName] $worst]
    continue
  }
  incr upsized
  puts [format "eco2: %s %s to %s, %s at %.1f ps" [$inst getName] [$master getName] [$stronger getName] [$net getName] $worst]
}
puts "eco2: $upsized drivers of nets over $drive_threshold ps given twice the drive, $kept without a stronger cell"
eco_summary upsized

# Slew and capacitance keep 2%, as in the first ECO stage, whose route
# converged with them; with 10% here the repair put 190 of its 245 buffers
# in pair 0's fetch strips (run top-final-7), as it had in run top-final-6,
# whose route did not converge. A new buffer's net is routed anew, so its
# extracted parasitics here are those of the whole old net. Setup keeps
# 10 ps for the route's changes, hold 8 ps.
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -allow_setup_violations -repair_tns 100
set_dont_use $dont_use
repair_design -slew_margin 2 -cap_margin 2
eco_summary repaired
report_check_types -max_slew -max_capacitance -violators -max_count 60 -no_line_splits
eco_port_spread $port_regs after

# New and resized cells are legalised with every other cell locked, as in
# the first ECO stage.
set places [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed 1
foreach reach {{60 20} {400 80}} {
  set failed [catch {detailed_placement -max_displacement $reach} message]
  if {!$failed} {
    break
  }
  puts "eco2: new cells alone found no legal sites within $reach um ($message)"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error "eco2: new cells found no legal sites with every other cell locked"
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
puts "eco2: [llength $changed] new, resized or moved cells"

global_route -end_incremental
check_placement -verbose
# guides that the global route laid over a tile (eco_tile_guides.tcl)
source flow/te_top/eco_tile_guides.tcl
write_db build/te_top/eco2_placed.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Every signal and clock net is routed again from the guides, as in the
# first ECO stage. Its incremental route, with the wires of the changed
# nets alone taken up (228 nets; the global router's incremental pass took
# up 1,429), did not converge: 23,015, 8,321, 7,133 and 6,412 violations
# after rounds 0 to 3 (run top-final-7), where the route of every net had
# 21,879, 5,762, 5,352 and 848. The router's rounds 0 to 2 leave kept wires
# alone, and on the routed database of run top-final-5 an incremental route
# stalled at 4,358 violations after round 5. Rounds up to 40: the first ECO
# stage went from 33 violations after round 16 to 5 after round 24, and the
# router stops early at none.
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco2: wires of all $taken routed nets taken up; detailed route from the guides"
detailed_route -droute_end_iter 40 -output_drc build/te_top/reports/eco2_drc.rpt -verbose 1
write_db build/te_top/eco2.odb
