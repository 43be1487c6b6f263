# setup, hold, slew and capacitance of an ECO stage's routed database on
# its own extraction (eco_check_extract.tcl), in a timer set up as the ECO
# stages' own (SS and FF loaded, the kit's one extraction rule set read for
# both, func mode with its 5% late derate). It is the ECO stages' estimate
# before a sign-off run: on the route of top-final-8 it gave the sign-off
# run's setup and hold and its slews within 0.1 ps. ECO_DB and ECO_SPEF name
# the inputs.
source flow/te_top/settings.tcl
source flow/scripts/reports.tcl
source flow/scripts/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_liberty -corner slow build/te_tile/views/te_tile_ss.lib
read_liberty -corner fast build/te_tile/views/te_tile_ff.lib
read_db $::env(ECO_DB)
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/te_top/func.sdc
set_cmd_units -time ps
puts [format "ECO_CHECK setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), %d slew and %d capacitance violations" \
  [expr {[sta::worst_slack_cmd max] / 1e-12}] [expr {[sta::total_negative_slack_cmd max] / 1e-12}] \
  [expr {[sta::worst_slack_cmd min] / 1e-12}] [expr {[sta::total_negative_slack_cmd min] / 1e-12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators -max_count 60 -no_line_splits
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
