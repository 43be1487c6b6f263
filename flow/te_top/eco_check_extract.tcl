# extraction of an ECO stage's routed database for eco_check.tcl
# ECO_DB names the database, ECO_SPEF the SPEF to write. Extraction drops
# the router's patches from the database, so it runs in a session of its
# own, as for the ECO stages.
source flow/te_top/settings.tcl
read_db $::env(ECO_DB)
source flow/scripts/kit.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
