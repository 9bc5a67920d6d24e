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

# sys_clk, cross-connect on the east edge
set period [get_property [get_clocks sys_clk] period]
set outside [at_mean_arrival sys_clk]
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports xc_fp]
set_input_delay {*}$outside -min 0.0 [get_ports xc_fp]
set outputs [get_ports {xc_data[*] xc_j0 xc_j1[*]}]
set_output_delay {*}$outside -max [expr {0.65 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# sys_clk, scan chains 2 and 3 of each channel and the top's chain 17
set chains {scan_*[2] scan_*[3] scan_*[6] scan_*[7] scan_*[10] scan_*[11] scan_*[14] scan_*[15] scan_*[17]}
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports $chains -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports $chains -filter "direction == input"]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports $chains -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports $chains -filter "direction == output"]

# sys_rst_n is asynchronous. Its release is bounded to half a period with no
# hold check, since a synchronizer takes it in every domain in functional mode
# and the tester holds it steady while the chains shift.
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]

# The partitions take sys_rst_n raw at their pins, where their timing model
# has no check, so the same bound ends at those pins.
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports sys_rst_n] -to [get_pins u_channel*/sys_rst_n]

# odu_clk, ODU2 input on the west edge
set period [get_property [get_clocks odu_clk] period]
set outside [at_mean_arrival odu_clk]
set inputs [get_ports {odu_data[*] odu_valid odu_sof odu_sof_lane[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# odu_clk, scan chains 0 and 1 of each channel and the top's chain 16
set chains {scan_*[0] scan_*[1] scan_*[4] scan_*[5] scan_*[8] scan_*[9] scan_*[12] scan_*[13] scan_*[16]}
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports $chains -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports $chains -filter "direction == input"]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports $chains -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports $chains -filter "direction == output"]

# odu_rst_n is asynchronous, bounded as sys_rst_n is
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports odu_rst_n]
set_false_path -hold -from [get_ports odu_rst_n]

# odu_rst_n ends at the partition pins as sys_rst_n does
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports odu_rst_n] -to [get_pins u_channel*/odu_rst_n]

# ahb_clk, AHB-Lite slave on the north edge
set period [get_property [get_clocks ahb_clk] period]
set outside [at_mean_arrival ahb_clk]
set inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# ahb_clk, the top's scan chain 18
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[18]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[18]}]

# ahb_rst_n is asynchronous, bounded as sys_rst_n is
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports ahb_rst_n]
set_false_path -hold -from [get_ports ahb_rst_n]

# ahb_clk and sys_clk are asynchronous. Every path between them ends at the
# first stage of a synchronizer or at a register loaded by a synchronized
# handshake. Each crossing is bounded to the shorter period, 9.645 ns, without
# clock latency, and has no hold check. odu_clk meets the other clocks only
# inside the partitions and at the reset ports.

# alarm levels from the partitions' status registers, sys to ahb
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks sys_clk] -to [get_cells u_regs.g_status_sync*.u_sync.stage1*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_regs.g_status_sync*.u_sync.stage1*]

# configuration request levels, ahb to sys
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks ahb_clk] -to [get_cells u_regs.g_config*.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_cells u_regs.g_config*.u_request_sync.stage1*]

# configuration acknowledge levels, sys to ahb
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks sys_clk] -to [get_cells u_regs.g_config*.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_regs.g_config*.u_acknowledge_sync.stage1*]

# configuration words, ahb to sys. The held copy stays still from the rise of
# the request until the acknowledge returns, and the shadow beside each
# partition loads two sys cycles after that rise.
set_max_delay -ignore_clock_latency 9.645 -from [get_cells u_regs.g_config*.hold*] -to [get_clocks sys_clk]
set_false_path -hold -from [get_cells u_regs.g_config*.hold*] -to [get_clocks sys_clk]

# counter request level, ahb to sys
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks ahb_clk] -to [get_cells u_event_counters.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_cells u_event_counters.u_request_sync.stage1*]

# counter index and snapshot flag, ahb to sys. Both are held from the rise of
# the request until the acknowledge returns, and the sys side reads them only in
# the cycle in which the synchronized request arrives.
set_max_delay -ignore_clock_latency 9.645 -from [get_cells {count_index* count_snapshot*}] -to [get_clocks sys_clk]
set_false_path -hold -from [get_cells {count_index* count_snapshot*}] -to [get_clocks sys_clk]

# counter acknowledge level, snapshot done and overflow pulses, sys to ahb
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks sys_clk] -to [get_cells {u_regs.u_ack_sync.stage1* u_regs.u_done_sync.stage1* u_regs.u_overflow_sync.stage1*}]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells {u_regs.u_ack_sync.stage1* u_regs.u_done_sync.stage1* u_regs.u_overflow_sync.stage1*}]

# counter value, sys to ahb. count_data holds still from the rise of
# the acknowledge until the next request, and the ahb side loads it only after the
# synchronized acknowledge.
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks sys_clk] -to [get_cells u_regs.count_result*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_regs.count_result*]
