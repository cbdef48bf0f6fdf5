# ksb functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port groups
set south_in [get_ports -filter "direction == input" {quad_* kill_* rel_*}]
set south_out [get_ports -filter "direction == output" {quad_* kill_* rel_*}]
set north_in [get_ports -filter "direction == input" {sq_* cmpl_*}]
set north_out [get_ports -filter "direction == output" {sq_* cmpl_*}]
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set core_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $south_out
set_load 10 $north_out
set_load 4 $register_out
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# South edge: depth and blend partition
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 445 $south_in
set_input_delay {*}$core_edge -min 0 $south_in
set_output_delay {*}$core_edge -max 445 $south_out
set_output_delay {*}$core_edge -min 0 $south_out

# North edge: shader interface hub
set_input_delay {*}$core_edge -max 555 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 555 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# West edge: test ports of the core chains
set_input_delay {*}$core_edge -max 445 $core_test_in
set_input_delay {*}$core_edge -min 0 $core_test_in
set_output_delay {*}$core_edge -max 445 $core_test_out
set_output_delay {*}$core_edge -min 0 $core_test_out

# West edge: register port and its chain
set register_edge [at_mean_arrival reg_clk]
set_input_delay {*}$register_edge -max 5000 $register_in
set_input_delay {*}$register_edge -min 0 $register_in
set_output_delay {*}$register_edge -max 5000 $register_out
set_output_delay {*}$register_edge -min 0 $register_out
set_input_delay {*}$register_edge -max 445 [get_ports {scan_in[8]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_edge -max 445 [get_ports {scan_out[8]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[8]}]

# Reset pins
# The resets are asynchronous and are bounded with the crossings below. A
# delay without a clock only marks the pins as driven from outside.
set_input_delay 0 [get_ports {rst_n reg_rst_n}]

# Register port, reg_clk to clk
# The request enters a two-flop synchronizer. A bound of one core period
# keeps its settling time intact after layout.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells regs.request_sync.meta*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells regs.request_sync.meta*]
# Address, write flag and write data are loaded at launch and held until the
# acknowledge has been seen, so the core reads them only once they are steady.
set_max_delay 1111 -ignore_clock_latency -from [get_cells regs.access_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells regs.access_*] -to [get_clocks clk]

# Register port, clk to reg_clk
# The acknowledge enters a two-flop synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_cells regs.ack_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells regs.ack_sync.meta*]
# Read data is loaded before the acknowledge rises and held until the request
# falls, and reg_clk captures it only after the synchronized acknowledge.
set_max_delay 1111 -ignore_clock_latency -from [get_cells regs.core_read_data*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells regs.core_read_data*] -to [get_clocks reg_clk]

# Resets
# Both reset pins reach only the asynchronous clears of their synchronizers,
# which release on a clock edge. The bound keeps the pin to clear delay short.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [all_registers -async_pins]
