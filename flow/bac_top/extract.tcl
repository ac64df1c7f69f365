source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)

# PARASITICS
# Extraction runs in a session of its own, since a database written after
# extract_parasitics loses the router's patches. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
