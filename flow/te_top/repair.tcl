source flow/te_top/settings.tcl
source flow/scripts/reports.tcl

# libraries for the timing reports
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner slow build/te_tile/views/te_tile_ss.lib
read_liberty -corner fast build/te_tile/views/te_tile_ff.lib
read_db build/te_top/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc

# global route
# The clock tree gives its trunks double spacing. With full gcells left
# after its rounds, the router drops that rule from one net at a time and
# starts its rounds again (30 rounds took 100 minutes, then began again),
# so the rule is taken off every net before routing. Ten rounds leave a few
# thousand full gcell edges to the detailed router.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rule taken off $ndr_nets nets"

# Clock nets keep to the low-resistance layers. Routed freely (run
# top-final-1), trunks that cross the pairs took M2 and M3 detours: at SS on
# global-route parasitics the registers' clock arrivals spread from 705 to
# 1,122 ps, against 661 to 819 ps on the M5 estimate that the tree was built
# and repaired on, and 1,796 endpoints failed hold at FF. Every net from a
# clock port through buffers, inverters and clock gates to its sinks is
# marked as a clock net, since the buffers added by script after the tree
# (SRAM branches, cfg_clk delay) are not marked by the tree builder.
set clock_nets [mark_clock_nets {core_clk cfg_clk}]
puts "route: [llength $clock_nets] clock nets, routed on $clock_min_layer to $max_routing_layer"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir build/te_top/reports
file delete build/te_top/reports/congestion_first.rpt
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file build/te_top/reports/congestion_first.rpt

# electrical and timing repair on global-route parasitics
# Repaired at the clock tree stage alone (run top-final-3), the leg's and
# the returns' long nets left 994 pins over the slew limit at SS once
# routed. Repair with the router's own parasitics made no step in 15
# minutes, since each move routes its nets again, so the parasitics of this
# first route are written out and read back as fixed values. The margins
# cover the step from global-route to extracted parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file build/te_top/route_estimate.spef
# One file is written for each corner, with the corner's name appended.
foreach corner {slow fast} {
  read_spef -corner $corner build/te_top/route_estimate_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold is repaired here rather than on the routed database, where each
# buffer costs a reroute around it. The kit's delay cells are freed for it
# alone, as in the ECO stage. Setup slack is not given up for hold here:
# allowed to (run top-final-14), the repair put an HB4 delay cell (105 ps
# at SS) on the res_out_ready port's net to mend the 5 ps hold margin of
# the drain's res_out_valid and result_stall, and the port's paths to the
# 128 res_out_data registers went from +18.2 ps to -70.6 ps, which no later
# stage takes back. Hold left over here is repaired on the extracted route
# in the ECO stages.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -repair_tns 100
set_dont_use $dont_use
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
detailed_placement -max_displacement {60 60}
check_placement -verbose

# The router starts afresh on the repaired placement in the next stage.
write_db build/te_top/repaired.odb

