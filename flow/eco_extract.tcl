# Parasitics of a routed database for the timing ECO, in a session of its own
read_db $::env(RAE_ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RAE_ECO_SPEF)
