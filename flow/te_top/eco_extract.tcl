source flow/te_top/settings.tcl
read_db build/te_top/detail.odb
source flow/scripts/kit.tcl

# parasitics of the detailed route
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and eco.tcl reads its SPEF into the routed database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/te_top/eco.spef
