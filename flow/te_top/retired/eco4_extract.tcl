source flow/te_top/settings.tcl
read_db build/te_top/eco3.odb
source flow/scripts/kit.tcl

# parasitics of the third ECO stage's route, for the fourth ECO stage (eco4.tcl)
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, as for the first ECO stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/te_top/eco4.spef
