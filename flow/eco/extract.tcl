# Parasitics of a routed database for the timing ECO, in a session of its own

read_db $::env(RSV_ECO_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RSV_ECO_SPEF)
