# Felloe-EQ scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Mode
# test_mode bypasses the reset synchronizers and scan_en selects the scan inputs of every register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Core interfaces
set core_inputs [get_ports {bp_data[*] bp_valid bp_first bp_block[*] pt_in_data[*] pt_in_valid pt_in_tag[*] dec_ready cd_data[*] cd_valid cd_first cd_drop cd_tag[*] rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {bp_ready pt_out_data[*] pt_out_valid pt_out_tag[*] dec_data[*] dec_valid dec_first dec_last dec_tag[*] cd_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB interface and the last chain
# With test_mode set, the resets drive the register resets directly and are timed as data on their clock.
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] presetn scan_in[15]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[15]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Clock crossings
# clk and pclk stay asynchronous in shift, and the chains keep to one clock each. The functional crossings
# that remain are bounded to the port budget and have no hold check.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 4000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
