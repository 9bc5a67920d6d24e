if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# odu_clk, west edge
set period [get_property [get_clocks odu_clk] period]
set outside [at_mean_arrival odu_clk]
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_data[*] rx_valid}]

# odu_clk, scan chains 0 and 1
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]

# odu_rst_n is asynchronous. Its release is bounded to half a period with no
# hold check, since a synchronizer takes it in every domain in functional mode
# and the tester holds it steady while the chains shift.
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports odu_rst_n]
set_false_path -hold -from [get_ports odu_rst_n]

# sys_clk, east edge
set period [get_property [get_clocks sys_clk] period]
set outside [at_mean_arrival sys_clk]
set inputs [get_ports {tx_fp cfg_*}]
set outputs [get_ports {tx_data[*] tx_j0 tx_j1[*] sts_* evt_*}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# sys_clk, scan chains 2 and 3
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[2] scan_out[3]}]

# sys_rst_n is asynchronous, bounded as odu_rst_n is
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]

# odu_clk and sys_clk are asynchronous. Every path between them ends at the
# first stage of a synchronizer or at a register loaded by a synchronized
# handshake. Each crossing is bounded to the shorter period, 9.564 ns, without
# clock latency, and has no hold check.

# store write pointers, Gray coded, odu to sys
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks odu_clk] -to [get_cells u_generator.g_wptr_sync*.u_sync.stage1*]
set_false_path -hold -from [get_clocks odu_clk] -to [get_cells u_generator.g_wptr_sync*.u_sync.stage1*]

# AU-4 failure levels, odu to sys
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks odu_clk] -to [get_cells u_generator.g_fail_sync*.u_sync.stage1*]
set_false_path -hold -from [get_clocks odu_clk] -to [get_cells u_generator.g_fail_sync*.u_sync.stage1*]

# alarm levels, odu to sys
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks odu_clk] -to [get_cells u_status.g_alarm_sync*.u_sync.stage1*]
set_false_path -hold -from [get_clocks odu_clk] -to [get_cells u_status.g_alarm_sync*.u_sync.stage1*]

# event queue write pointer, Gray coded, odu to sys
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks odu_clk] -to [get_cells u_status.g_write_gray_sync*.u_sync.stage1*]
set_false_path -hold -from [get_clocks odu_clk] -to [get_cells u_status.g_write_gray_sync*.u_sync.stage1*]

# event queue words, odu to sys. A word is read only after the write pointer
# that covers it has passed its synchronizer, at least two sys cycles later.
set_max_delay -ignore_clock_latency 9.564 -from [get_cells u_status.fifo_event*] -to [get_clocks sys_clk]
set_false_path -hold -from [get_cells u_status.fifo_event*] -to [get_clocks sys_clk]

# event queue read pointer, Gray coded, sys to odu
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks sys_clk] -to [get_cells u_status.g_read_gray_sync*.u_sync.stage1*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_status.g_read_gray_sync*.u_sync.stage1*]

# configuration request level, sys to odu
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks sys_clk] -to [get_cells u_status.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_status.u_request_sync.stage1*]

# configuration acknowledge level, odu to sys
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks odu_clk] -to [get_cells u_status.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_clocks odu_clk] -to [get_cells u_status.u_acknowledge_sync.stage1*]

# configuration bus, sys to odu. The sys copy holds still from the rise of
# the request until the acknowledge returns, and the odu copy loads two odu
# cycles after that rise.
set_max_delay -ignore_clock_latency 9.564 -from [get_clocks sys_clk] -to [get_cells odu_cfg_*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells odu_cfg_*]
