# ============================================================================
# tsn_bridge.func.sdc : functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
set core_period   8.333
set fabric_period 16.667

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: scan and reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Port budgets from the mean clock arrival
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# MAC streams
set mac_inputs  [get_ports {rx*_tdata* rx*_tkeep* rx*_tlast rx*_tuser rx*_tvalid tx*_tready}]
set mac_outputs [get_ports {rx*_tready tx*_tdata* tx*_tkeep* tx*_tlast tx*_tuser* tx*_tvalid tx*_hold}]
set_input_delay  {*}$core_outside -max 3.3 $mac_inputs
set_input_delay  {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 3.3 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# Forwarding lookup
set fwd_inputs  [get_ports {fwd_req_ready fwd_rsp_valid fwd_rsp_mask*}]
set fwd_outputs [get_ports {fwd_req_valid fwd_req_destination* fwd_req_vid* fwd_req_port* fwd_rsp_ready}]
set_input_delay  {*}$core_outside -max 4.2 $fwd_inputs
set_input_delay  {*}$core_outside -min 0.0 $fwd_inputs
set_output_delay {*}$core_outside -max 4.2 $fwd_outputs
set_output_delay {*}$core_outside -min 0.0 $fwd_outputs

# gPTP time
set ptp_inputs [get_ports ptp_time*]
set_input_delay {*}$core_outside -max 3.8 $ptp_inputs
set_input_delay {*}$core_outside -min 0.0 $ptp_inputs

# AHB-Lite and interrupt
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_input_delay  {*}$fabric_outside -max 8.3 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 8.3 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan ports carry no data in this mode and get a nominal 1 ns, so that no
# endpoint is left out; the shift mode gives their real budget.
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in  [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$core_outside   -max 1.0 $core_scan_in
set_input_delay  {*}$core_outside   -min 0.0 $core_scan_in
set_output_delay {*}$core_outside   -max 1.0 $core_scan_out
set_output_delay {*}$core_outside   -min 0.0 $core_scan_out
set_input_delay  {*}$fabric_outside -max 1.0 $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 1.0 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_out

# ============================================================================
# Resets
# ============================================================================
# Both resets assert asynchronously. core_rst_n is released through
# reset_sync, and fabric_rst_n reaches the AHB slave's registers straight
# from the pin while the bus is idle. Their flight is bounded to one core
# period, and hold does not apply.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between fabric_clk and core_clk
# ============================================================================
# The AHB request and acknowledge handshake passes through sync_2ff with its
# data held stable, so each direction is bounded to one core period to keep
# the held data ahead of the synchronized strobe, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
