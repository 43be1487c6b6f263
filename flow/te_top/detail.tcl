source flow/te_top/settings.tcl

read_db build/te_top/route.odb
source flow/scripts/kit.tcl

# detailed route
# The guides from the global route stage are kept in the database.
file mkdir build/te_top/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
# The router stops after its round 8 (rounds 0 to 8). On the global route of
# run top-final-2 the violations fell from 28,429 after round 0 to 2,441
# after round 8 in 2 hours 9 minutes at twelve threads (run top-final-3),
# and then by about 100 a round at up to half an hour each (2,003 after
# round 12). Four fifths of what is left lies at the top of pair 2's left
# fetch strip, where the global route overflows, and is judged by the
# sign-off's drc and lvs.
detailed_route -droute_end_iter 8 -output_drc build/te_top/reports/route_drc.rpt -verbose 1

write_db build/te_top/detail.odb
