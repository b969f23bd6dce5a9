# Parasitics of a routed database (DB) with the given extraction rules (RULES), into SPEF. It runs
# in a session of its own, because extract_parasitics drops the router's patches from the
# database that a later detailed route would start from.

read_db $::env(DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
