# Extraction of a routed database in a session of its own, for the electrical rounds of flow/electrical.tcl
# and flow/top_eco.tcl: extract_parasitics rewrites the routed wires of the database that it reads, so a
# stage that goes on with its database extracts a copy here and reads the SPEF back.
set_thread_count $::env(THREADS)
read_db $::env(IN_ODB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
