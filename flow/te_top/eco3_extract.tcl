source flow/te_top/settings.tcl
read_db build/te_top/eco2.odb
source flow/scripts/kit.tcl

# parasitics of the second ECO stage's route, for the third ECO stage (eco3.tcl)
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, as for the first ECO stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/te_top/eco3.spef
