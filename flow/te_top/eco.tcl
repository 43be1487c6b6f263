# timing and slew repair on the routed top, with the extracted parasitics
source flow/te_top/settings.tcl
source flow/scripts/reports.tcl
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner slow build/te_tile/views/te_tile_ss.lib
read_liberty -corner fast build/te_tile/views/te_tile_ff.lib
read_db build/te_top/detail.odb
source $platform/setRC.tcl
set_dont_use $dont_use

# The kit has one extraction rule set, so both corners read one SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner build/te_top/eco.spef
}
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
set_cmd_units -time ps

proc eco_summary {stage} {
  set slews [sta::max_slew_violation_count]
  puts [format "eco %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew violations" $stage \
    [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
    [expr {[sta::worst_slack_cmd min] / 1e-12}] [expr {[sta::total_negative_slack_cmd min] / 1e-12}] $slews]
}
eco_summary before
# The sign-off command limits the clock pins' slew (60 ps at TT on ASAP7);
# the ECO session has SS and FF loaded, so the worst of both is shown.
proc eco_clock_pin_slew {} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts [format "eco: worst register clock-pin slew %.1f ps at %s" $worst $where]
}
eco_clock_pin_slew
report_clock_spread core_clk
report_clock_spread cfg_clk

# repair
# Every cell's master and place are noted, so that the nets of new, resized
# and moved cells alone are rerouted.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# port registers' clock arrivals (eco_port_skew.tcl)
source flow/te_top/eco_port_skew.tcl
# power stripe ends at the tiles' pin edges (eco_stripe_ends.tcl)
source flow/te_top/eco_stripe_ends.tcl

# long clock nets
# A clock net whose sinks see more than 300 ps of slew at SS, near the
# library's 320 ps limit, is split: the
# half of its sinks farthest from the driver gets a buffer of the driver's
# type at their centre. On global-route parasitics (run top-final-2) one
# net of the register tree drove 14 leaf buffers in a fetch strip over up to
# 139 um, with 480 ps of slew at their inputs, and its 150 registers were
# clocked up to 200 ps after the median.
# The sign-off command also limits the slew at clock pins (registers, clock
# gates, macros) to 60 ps at TT. A buffer's output slew at SS is 1.46 times
# that at TT in the kit's BUFx12 tables, and a wire's is the same at both, so
# a net whose clock pins see more than 80 ps at SS is split as well. On the
# clock tree stage's wire estimate one such net was left, the cfg_clk net of
# u_reset/cfg_port_rst_n, whose BUFx16f drove a register 149 um away (172 ps).
set clock_slew_limit 300.0
set clock_pin_slew_limit 80.0
set db [ord::get_db]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  set driver_master [[$driver getInst] getMaster]
  if {![string match BUF* [$driver_master getName]]} continue
  set worst 0.0
  set worst_pin 0.0
  foreach iterm $sinks {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    set sink_master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$sink_master getName]] || [$sink_master isBlock]} {
      set worst_pin [expr {max($worst_pin, $slew)}]
    }
  }
  if {$worst <= $clock_slew_limit && $worst_pin <= $clock_pin_slew_limit} continue
  lassign [$driver getAvgXY] ok x0 y0
  set ranked {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set sx 0
  set sy 0
  foreach item $far {
    incr sx [lindex $item 2]
    incr sy [lindex $item 3]
  }
  set name [[$driver getInst] getName]_split
  set buffer [odb::dbInst_create $block $driver_master $name]
  set new_net [odb::dbNet_create $block [$net getName]_split]
  $new_net setSigType CLOCK
  foreach item $far {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock net %s split, %d of %d sinks behind %s, worst sink slew %.1f ps, at clock pins %.1f ps" \
    [$net getName] [llength $far] [llength $sinks] $name $worst $worst_pin]
  incr split
}
puts "eco: $split clock nets split"
# Every net is routed again below, so setup and hold keep margins for the
# routes' changes (10 and 8 ps). Slew and capacitance keep 2%: with 10%
# the repair put 298 buffers on the spine and leg nets, 161 of them in
# pair 0's fetch strips, where the route was already tightest, and the
# route did not converge (run top-final-6); with 2%, 114 and 44. The slews
# it then leaves (23) are on nets that it buffered, whose driving segment
# keeps the whole routed net's parasitics until extracted again.
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin 10 -repair_tns 100
# The kit's delay cells (HB1 to HB4, barred by the platform's *xp* rule) are
# freed for hold alone: with buffers only, 3,256 of them did not fit beside
# the pair stages (trial on global-route parasitics, run top-final-2).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -allow_setup_violations -repair_tns 100
set_dont_use $dont_use
# the hold buffers' loads, repaired again
repair_design -slew_margin 2 -cap_margin 2
eco_summary repaired
report_check_types -max_slew -violators -max_count 30 -no_line_splits
eco_clock_pin_slew

# New and resized cells are legalised with every other cell locked, so
# that only their own nets are rerouted. Where they find no site (with 3,256
# hold buffers, 174 found none in the fetch strips, DPL-0036, in a trial on
# global-route parasitics), every cell may move, and the legaliser's moves
# count as changes. Unlocked from the start, that legalisation moved 10,347
# cells for 2,135 new ones on the routed database of run top-final-3.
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
# A hold buffer may land farther away, since its wire only adds delay, so
# the locked legalisation is tried again with a wider reach before every
# cell is freed. With a reach of 60 x 20 um, 83 of 2,135 new cells found
# no site on the routed database of run top-final-3.
set failed 1
foreach reach {{60 20} {400 80}} {
  set failed [catch {detailed_placement -max_displacement $reach} message]
  if {!$failed} {
    break
  }
  puts "eco: new cells alone found no legal sites within $reach um ($message)"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  puts "eco: every cell may move"
  detailed_placement -max_displacement {1000 200}
}
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
    incr moved
  }
}
puts "eco: [llength $changed] new, resized or moved cells, $moved of them moved by legalisation"

# wires of every net with a pin on a changed cell are taken up
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [concat $eco_port_skew_nets $eco_stripe_nets] {
  dict set nets [$net getName] $net
}
set wires 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: wires of $wires nets taken up for rerouting"
global_route -end_incremental
check_placement -verbose
# the placed and globally routed ECO, kept for reading the router's stops
write_db build/te_top/eco_placed.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Every signal and clock net is routed again from the guides, as in the
# detail stage. On the routed database of run top-final-5, an incremental
# route (the wires of the 552 nets on changed cells taken up, the rest
# kept) stopped with DRT-1231 (a pin without an access point) on SE and SI
# pins of pair registers that the repair did not touch and whose nets kept
# their wires (u_spine/g_pair[2].g_side[0].u_pair/pair_data[139] at the
# start of round 0; after their wires were taken up,
# u_spine/g_pair[3].g_side[1].u_pair/pair_data[146] at 70% of round 0,
# with 4,245 violations over the whole die): the router's pin access,
# computed anew, did not meet the kept wires. With every wire taken up it
# starts from the guides alone, as the detail stage does. The stage's
# log keeps the router's messages.
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco: wires of all $taken routed nets taken up; detailed route from the guides"
# The detail stage's rounds, and up to 8 more: in run top-final-5 the
# detail stage's rounds 11 to 16 took about 1.5 minutes each.
detailed_route -droute_end_iter 24 -output_drc build/te_top/reports/eco_drc.rpt -verbose 1
write_db build/te_top/eco.odb
