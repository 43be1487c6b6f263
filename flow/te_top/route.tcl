source flow/te_top/settings.tcl
source flow/scripts/reports.tcl

# libraries first, so that the repair finds each cell's master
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir build/te_top/reports
file delete build/te_top/reports/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file build/te_top/reports/congestion.rpt

# repair on global-route parasitics
# Wires that the router took round full gcells are buffered here.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 6 -verbose
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental
check_placement -verbose

write_db build/te_top/route.odb

# timing on global-route parasitics
estimate_parasitics -global_routing
report_path_list build/te_top/reports/route_path_list.rpt 50
report_vt_share build/te_top/reports/route_vt.rpt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
