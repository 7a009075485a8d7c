# Parasitics of a routed database with the extraction rules of one kit

set_thread_count $::env(EXTRACT_THREADS)
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted [file tail $::env(EXTRACT_ODB)] with $::env(EXTRACT_RULES)"
