# Felloe-EQ functional mode

# Core clock period of this speed grade, in ps
# The grades' constraints differ in this line alone.
set core_period 666.6

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode
# Scan and test controls are static in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% on delays and checks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Bit-plane input
set bp_inputs [get_ports {bp_data[*] bp_valid bp_first bp_block[*]}]
set_input_delay {*}$core -max 330 $bp_inputs
set_input_delay {*}$core -min 0 $bp_inputs
set_output_delay {*}$core -max 330 [get_ports bp_ready]
set_output_delay {*}$core -min 0 [get_ports bp_ready]

# Pass-through bus
set pt_inputs [get_ports {pt_in_data[*] pt_in_valid pt_in_tag[*]}]
set pt_outputs [get_ports {pt_out_data[*] pt_out_valid pt_out_tag[*]}]
set_input_delay {*}$core -max 370 $pt_inputs
set_input_delay {*}$core -min 0 $pt_inputs
set_output_delay {*}$core -max 370 $pt_outputs
set_output_delay {*}$core -min 0 $pt_outputs

# Decisions
set dec_outputs [get_ports {dec_data[*] dec_valid dec_first dec_last dec_tag[*]}]
set_output_delay {*}$core -max 300 $dec_outputs
set_output_delay {*}$core -min 0 $dec_outputs
set_input_delay {*}$core -max 300 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]

# Corrected data
set cd_inputs [get_ports {cd_data[*] cd_valid cd_first cd_drop cd_tag[*]}]
set_input_delay {*}$core -max 300 $cd_inputs
set_input_delay {*}$core -min 0 $cd_inputs
set_output_delay {*}$core -max 300 [get_ports cd_ready]
set_output_delay {*}$core -min 0 [get_ports cd_ready]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports
# They carry no functional data, but the last flop of each chain drives its scan_out. The chains on clk
# get the decision port's budget, and the chain on pclk the APB budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asynchronous to every clock and reach only their synchronizers, so each gets one core period
# from the pin and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# clk and pclk are asynchronous. Every crossing goes through a synchronizer or carries a word that is held
# until a synchronized handshake, so it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
