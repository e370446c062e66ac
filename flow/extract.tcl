# Extraction of the routed database

source [file dirname [info script]]/setup.tcl
load_stage $::env(EXTRACT_STAGE)

# Extract in a session of its own: extract_parasitics drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
