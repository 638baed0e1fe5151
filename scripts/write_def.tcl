# DEF from a database of the flow

set_thread_count 2
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
puts "write_def: [llength [[ord::get_db_block] getInsts]] instances written to $::env(DEF_FILE)"
