source flow/te_top/settings.tcl

read_db build/te_top/route.odb
source flow/scripts/kit.tcl

# detailed route
# The guides from the global route stage are kept in the database.
file mkdir build/te_top/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
# The router stops after its round 16 (rounds 0 to 16). On the global
# route of run top-final-2, with 3,100 full gcell edges, it left 2,441
# violations after round 8 in 2 hours 9 minutes at twelve threads, four
# fifths of them where the global route overflowed, and then lost about 100
# a round at up to half an hour each.
# The marker report is written after every round as well, so that a route
# that converges slowly can be read while it runs.
detailed_route -droute_end_iter 16 -output_drc build/te_top/reports/route_drc.rpt \
  -drc_report_iter_step 1 -verbose 1

write_db build/te_top/detail.odb
