# Used when a level's hand-off SPEF is older than its final database. The
# kit has one extraction rule set, so one SPEF serves every corner.
set database $::env(INTEGRATION_DB)
set parasitics $::env(INTEGRATION_SPEF)

source flow/scripts/kit.tcl
read_db $database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $parasitics.part
file rename -force $parasitics.part $parasitics
