# Extracted parasitics of a routed database (DB, its name without .odb) for both corners

source flow/pnr/libs.tcl
source flow/pnr/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(BUILD)/$::env(DB).odb
extract_both_corners $::env(BUILD)/$::env(DB).slow.spef
