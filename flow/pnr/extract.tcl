# Extracted parasitics of a routed database (DB, its name without .odb), written for both corners

source flow/pnr/libs.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/$::env(DB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/$::env(DB).slow.spef
