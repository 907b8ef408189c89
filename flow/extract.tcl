# nominal extraction of a saved database, in a session of its own
# Extraction drops the router's patches from the session's database, so a stage that goes on routing after it
# extracts its saved database here instead.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
