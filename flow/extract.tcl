# Parasitics of a routed level
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own and
# the ECO reads the routed database afresh.

# EXTRACT_STAGE names the database, route by default; the ECO stage also extracts its own result.
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "route"}]
read_db $::env(OUT_DIR)/$stage.odb
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$stage.spef
