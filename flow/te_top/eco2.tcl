# second ECO round on the routed top: names, slew, capacitance and hold on
# the extracted route of the first ECO stage (eco.tcl), with every wire
# kept but those of the nets it changes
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
# The first ECO stage names each port register's delay buffer and its
# output net alike (port_clock_delay_N). A netlist then declares one name
# twice, which a Verilog reader refuses, and a SPEF reader takes the net's
# nodes for the instance's pins, so the nets lose their parasitics. Every
# net that shares an instance's name gets _net added; nothing else changes.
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

# Every cell's master and place are noted, so that the nets of new, resized
# and moved cells alone are rerouted.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Slew and capacitance keep 10% here, against 2% in the first ECO stage:
# these nets alone are routed again, beside kept wires, whereas there every
# net was, and each buffer the repair adds in pair 0's fetch strips made
# that route harder (run top-final-6). A new buffer's net is routed anew,
# so its extracted parasitics here are those of the whole old net.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -allow_setup_violations -repair_tns 100
set_dont_use $dont_use
repair_design -slew_margin 10 -cap_margin 10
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

# wires taken up: every net with a pin on a changed cell, and the nets that
# the first ECO stage's router left markers on
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set markers 0
set f [open build/te_top/reports/eco_drc.rpt]
foreach line [split [read $f] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco2: net $name of the router's markers not found"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
      incr markers
    }
  }
}
close $f
puts "eco2: $markers nets named in the first ECO stage's router markers"
set wires 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco2: wires of $wires nets taken up for rerouting"
global_route -end_incremental
check_placement -verbose
write_db build/te_top/eco2_placed.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# The router can stop with DRT-1231 (a pin without an access point) on a
# cell that this stage did not touch, as the first ECO stage's incremental
# route did on the routed database of run top-final-5. Each attempt's
# messages go to a log of their own, read back here: the wires of every net
# on the named cell and on the cells within 1 um of it are taken up, and the
# route is tried again, at most four times.
set route_log build/te_top/logs/eco2_route.log
for {set attempt 1} {1} {incr attempt} {
  utl::redirectFileBegin $route_log.$attempt
  set failed [catch {
    detailed_route -droute_end_iter 24 -output_drc build/te_top/reports/eco2_drc.rpt -verbose 1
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
    error "eco2: detailed route failed ($message), see $route_log.$attempt"
  }
  set taken 0
  foreach {match pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco2: pin $pin_name from the router's message not found"
    }
    set box [[$iterm getInst] getBBox]
    set x1 [expr {[$box xMin] - 1000}]
    set y1 [expr {[$box yMin] - 1000}]
    set x2 [expr {[$box xMax] + 1000}]
    set y2 [expr {[$box yMax] + 1000}]
    foreach inst [$block getInsts] {
      set b [$inst getBBox]
      if {[$b xMax] < $x1 || [$b xMin] > $x2 || [$b yMax] < $y1 || [$b yMin] > $y2} continue
      if {[[$inst getMaster] isBlock]} continue
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr taken
        }
      }
    }
    puts "eco2: route attempt $attempt stopped on DRT-1231 at $pin_name"
  }
  puts "eco2: wires of $taken nets on and beside those cells taken up"
}
write_db build/te_top/eco2.odb
