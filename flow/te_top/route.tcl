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
read_db build/te_top/repaired.odb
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
file delete build/te_top/reports/congestion.rpt
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file build/te_top/reports/congestion.rpt

write_db build/te_top/route.odb

# timing on global-route parasitics
estimate_parasitics -global_routing
report_path_list build/te_top/reports/route_path_list.rpt 50
report_clock_spread core_clk
report_clock_spread cfg_clk
report_vt_share build/te_top/reports/route_vt.rpt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
