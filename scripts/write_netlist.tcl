# Netlist from a placed or routed DEF

source flow/settings.tcl
set_thread_count 2

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write it without supplies
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_FILE)"
