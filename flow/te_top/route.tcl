source flow/te_top/settings.tcl
source flow/scripts/reports.tcl

read_db build/te_top/place.odb
source flow/scripts/kit.tcl
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty build/te_tile/te_tile_slow.lib
source $platform/setRC.tcl
read_sdc flow/te_top/func.sdc

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete build/te_top/reports/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file build/te_top/reports/congestion.rpt
write_db build/te_top/route.odb

# timing on global-route parasitics
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_path_list build/te_top/reports/route_path_list.rpt 50
