# ----------------------------------------------------------------------------
# scan_shift.sdc    Scan-shift mode constraints of the tracker
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports with its 100 MHz shift clock. Each port
# keeps its functional clock name, so that the crossings below read alike in
# both modes.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk     -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has only a typical view, so its delays and checks get 10%
set macro_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Command and response ports
set_load 4  [get_ports -filter "direction == output" {cmd* rsp*}]

# Free-command port
set_load 10 [get_ports -filter "direction == output" free_*]

# AHB-Lite slave and scan
set_load 5  [get_ports -filter "direction == output" {ahb_* scan_out*}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set host_reference [at_mean_arrival hclk]

# Scan chains: 0 to 7 shift on core_clk and 8 on hclk; the tester takes 40%
# of the shift period on each side
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_reference -max [expr {0.40 * $shift_period}] $core_scan_inputs
set_input_delay  {*}$core_reference -min 0                             $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0                             $core_scan_outputs

set host_scan_inputs  [get_ports {scan_in[8]}]
set host_scan_outputs [get_ports {scan_out[8]}]
set_input_delay  {*}$host_reference -max [expr {0.40 * $shift_period}] $host_scan_inputs
set_input_delay  {*}$host_reference -min 0                             $host_scan_inputs
set_output_delay {*}$host_reference -max [expr {0.40 * $shift_period}] $host_scan_outputs
set_output_delay {*}$host_reference -min 0                             $host_scan_outputs

# Functional ports are held by the tester while shifting; they keep the same
# 40% so that no endpoint is left unconstrained
set core_inputs  [get_ports -filter "direction == input"  {cmd* rsp* free_*}]
set core_outputs [get_ports -filter "direction == output" {cmd* rsp* free_*}]
set_input_delay  {*}$core_reference -max [expr {0.40 * $shift_period}] $core_inputs
set_input_delay  {*}$core_reference -min 0                             $core_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $shift_period}] $core_outputs
set_output_delay {*}$core_reference -min 0                             $core_outputs

set host_inputs  [get_ports -filter "direction == input"  ahb_*]
set host_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$host_reference -max [expr {0.40 * $shift_period}] $host_inputs
set_input_delay  {*}$host_reference -min 0                             $host_inputs
set_output_delay {*}$host_reference -max [expr {0.40 * $shift_period}] $host_outputs
set_output_delay {*}$host_reference -min 0                             $host_outputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The functional crossings stay asynchronous while shifting, because the
# synchronizers are on no chain. Each is bounded to one shift period without
# clock latency, and its hold check is dropped.

# Register bridge: request and acknowledge synchronizers
set bridge_synchronizers [get_pins {u_register_bridge.u_request_sync.stage1*/D u_register_bridge.u_acknowledge_sync.stage1*/D}]
set_max_delay -ignore_clock_latency $shift_period -to $bridge_synchronizers
set_false_path -hold -to $bridge_synchronizers

# Register bridge: index and write data held across the handshake
set host_held [get_cells {u_register_bridge.write_q* u_register_bridge.index_q* u_register_bridge.write_data_q*}]
set_max_delay -ignore_clock_latency $shift_period -from $host_held -to [get_clocks core_clk]
set_false_path -hold -from $host_held -to [get_clocks core_clk]

# Register bridge: read data held across the handshake
set core_held [get_cells u_register_bridge.read_data_q*]
set_max_delay -ignore_clock_latency $shift_period -from $core_held -to [get_clocks hclk]
set_false_path -hold -from $core_held -to [get_clocks hclk]

# Reset inputs: they clear the reset synchronizers of both domains directly,
# and their release is retimed there
set reset_inputs [get_ports {core_rst_n hresetn}]
set_max_delay -ignore_clock_latency $shift_period -from $reset_inputs
set_false_path -hold -from $reset_inputs
