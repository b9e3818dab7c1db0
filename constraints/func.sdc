# ----------------------------------------------------------------------------
# func.sdc    Functional-mode constraints of the tracker
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock, 1.20 GHz; the 1.25 GHz revision sets CORE_CLK_PERIOD_PS to 800
# and keeps the same 25 ps of setup uncertainty
set core_period 833.3
if {[info exists ::env(CORE_CLK_PERIOD_PS)]} {
  set core_period $::env(CORE_CLK_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# AHB-Lite clock, 400 MHz
set host_period 2500
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The layout flow may set SCAN_EN_FREE, so that its hold repair also sees the
# shift paths between scan flip-flops
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode: scan shift is off, so every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
}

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

# Command and response ports, west edge: the fingerprint engine abuts the block
set command_inputs  [get_ports -filter "direction == input"  {cmd* rsp*}]
set command_outputs [get_ports -filter "direction == output" {cmd* rsp*}]
set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $command_inputs
set_input_delay  {*}$core_reference -min 0                            $command_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $command_outputs
set_output_delay {*}$core_reference -min 0                            $command_outputs

# Free-command port, north edge: the extent allocator sits across the die
set free_inputs  [get_ports -filter "direction == input"  free_*]
set free_outputs [get_ports -filter "direction == output" free_*]
set_input_delay  {*}$core_reference -max [expr {0.55 * $core_period}] $free_inputs
set_input_delay  {*}$core_reference -min 0                            $free_inputs
set_output_delay {*}$core_reference -max [expr {0.55 * $core_period}] $free_outputs
set_output_delay {*}$core_reference -min 0                            $free_outputs

# AHB-Lite slave, south edge
set host_inputs  [get_ports -filter "direction == input"  ahb_*]
set host_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$host_reference -max [expr {0.50 * $host_period}] $host_inputs
set_input_delay  {*}$host_reference -min 0                            $host_inputs
set_output_delay {*}$host_reference -max [expr {0.50 * $host_period}] $host_outputs
set_output_delay {*}$host_reference -min 0                            $host_outputs

# Scan ports, south edge: chains 0 to 7 shift on core_clk and chain 8 on hclk.
# They are quiet in this mode, and get the budget of the other south-edge
# ports so that the tester's side keeps 40% of the period.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_reference -min 0                            $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0                            $core_scan_outputs
set_input_delay  {*}$host_reference -max [expr {0.40 * $host_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$host_reference -min 0                            [get_ports {scan_in[8]}]
set_output_delay {*}$host_reference -max [expr {0.40 * $host_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$host_reference -min 0                            [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Each crossing is bounded to one core period without clock latency, and its
# hold check is dropped because the receiving flip-flop samples it without a
# fixed phase. The bound keeps the data no slower than the handshake that
# qualifies it.

# Register bridge: request into the core-domain synchronizer and acknowledge
# into the hclk-domain synchronizer
set bridge_synchronizers [get_pins {u_register_bridge.u_request_sync.stage1*/D u_register_bridge.u_acknowledge_sync.stage1*/D}]
set_max_delay -ignore_clock_latency $core_period -to $bridge_synchronizers
set_false_path -hold -to $bridge_synchronizers

# Register bridge: index and write data are loaded as the request rises and
# held until the acknowledge falls, so the core domain samples them only after
# the request has passed its two synchronizer stages
set host_held [get_cells {u_register_bridge.write_q* u_register_bridge.index_q* u_register_bridge.write_data_q*}]
set_max_delay -ignore_clock_latency $core_period -from $host_held -to [get_clocks core_clk]
set_false_path -hold -from $host_held -to [get_clocks core_clk]

# Register bridge: read data are loaded as the acknowledge rises and held until
# the next request, so the hclk domain samples them only after the acknowledge
# has passed its two synchronizer stages
set core_held [get_cells u_register_bridge.read_data_q*]
set_max_delay -ignore_clock_latency $core_period -from $core_held -to [get_clocks hclk]
set_false_path -hold -from $core_held -to [get_clocks hclk]

# Reset inputs. Each pin clears at once the reset synchronizers that carry it
# into both domains and the register bridge's handshake synchronizer of its
# own domain, and no other flip-flop of the other domain. hresetn also clears
# the AHB slave's held-access flag while no address phase can come. The
# release of both is retimed by the synchronizers.
set reset_inputs [get_ports {core_rst_n hresetn}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# hresetn holds the AHB-Lite outputs at rest while it is low. This path gets
# one hclk period, which leaves it the port's own 50% inside the block.
set host_rest_outputs [get_ports {ahb_hreadyout ahb_hresp}]
set_max_delay -ignore_clock_latency $host_period -from [get_ports hresetn] -to $host_rest_outputs
