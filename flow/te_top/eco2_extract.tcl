source flow/te_top/settings.tcl
read_db build/te_top/eco.odb
source flow/scripts/kit.tcl

# parasitics of the ECO stage's route, for the second ECO stage (eco2.tcl)
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, as for the first ECO stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/te_top/eco2.spef
