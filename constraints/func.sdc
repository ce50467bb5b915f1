# clocks
create_clock -name clk_core -period 8.533 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.256 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# scan shift off, the scan flops take their functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test mode off, the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] electrical.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# ingress
set_input_delay {*}$core -max 3.4 [get_ports {igr_tdata[*] igr_tvalid}]
set_input_delay {*}$core -min 0.0 [get_ports {igr_tdata[*] igr_tvalid}]
set_output_delay {*}$core -max 3.4 [get_ports igr_tready]
set_output_delay {*}$core -min 0.0 [get_ports igr_tready]

# egress
set_output_delay {*}$core -max 3.8 [get_ports {egr*_tdata[*] egr*_tvalid egr*_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {egr*_tdata[*] egr*_tvalid egr*_tlast}]
set_input_delay {*}$core -max 3.8 [get_ports egr*_tready]
set_input_delay {*}$core -min 0.0 [get_ports egr*_tready]

# acks and carrier status
set_input_delay {*}$core -max 4.3 [get_ports {ack*_valid ack*_data[*] sts*_valid sts*_rate[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {ack*_valid ack*_data[*] sts*_valid sts*_rate[*]}]

# register ring
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports at 40% of the core period
set_input_delay {*}$core -max [expr {0.4 * 8.533}] [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max [expr {0.4 * 8.533}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# clock crossings
# clk_core and clk_ring are asynchronous and each crossing ends in a synchronizer or the handshake,
# so the path is bounded to one core period rather than timed against an arbitrary pair of edges
set_max_delay 8.533 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the same bound from the ring domain into the core domain
set_max_delay 8.533 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# asynchronous clocks have no edge pair for hold, and the synchronizer takes any arrival
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the same for crossings from the ring domain into the core domain
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# resets
# the resets are asserted asynchronously and released through their synchronizers,
# so the paths from the ports are bounded in delay and not timed to a clock
set_max_delay 8.533 -from [get_ports {rst_core_n rst_ring_n}]
# no clock launches the reset ports, so there is no hold relation to meet
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
