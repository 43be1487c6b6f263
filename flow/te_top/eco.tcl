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
report_clock_spread core_clk
report_clock_spread cfg_clk

# repair
# Cells that repair leaves alone are locked while the new and resized ones
# are legalised, so that only those move, and only their nets are rerouted.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin 4 -repair_tns 100
repair_timing -hold -hold_margin 4 -allow_setup_violations -repair_tns 100
eco_summary repaired

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
detailed_route -droute_end_iter 64 -output_drc build/te_top/reports/eco_drc.rpt -verbose 1
write_db build/te_top/eco.odb
