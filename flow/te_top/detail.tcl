source flow/te_top/settings.tcl

read_db build/te_top/route.odb
source flow/scripts/kit.tcl

# detailed route
# The guides from the global route stage are kept in the database.
file mkdir build/te_top/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
detailed_route -droute_end_iter 64 -output_drc build/te_top/reports/route_drc.rpt -verbose 1

write_db build/te_top/detail.odb
