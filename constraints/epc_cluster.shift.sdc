# STEP CLOCK
create_clock -name step_clk -period 10000 [get_ports step_clk]
set_clock_uncertainty -setup 30 [get_clocks step_clk]
set_clock_uncertainty -hold 8 [get_clocks step_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The instruction SRAM has a typical view only, so its own delays get twice
# the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode holds scan_en high, which opens every clock gate but the SRAMs'
# and selects each scan flop's scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# STEP CLOCK: CONTROL, STATUS AND INTER-CLUSTER LANES
set step_outside [at_mean_arrival step_clk]
set_input_delay {*}$step_outside -max 4000 [get_ports {ctl_* ic_in_*}]
set_input_delay {*}$step_outside -min 0 [get_ports {ctl_* ic_in_*}]
set_output_delay {*}$step_outside -max 4000 [get_ports {sts_* ic_out_*}]
set_output_delay {*}$step_outside -min 0 [get_ports {sts_* ic_out_*}]

# STEP CLOCK: SCAN CHAINS 0 TO 8
set step_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set step_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$step_outside -max 4000 $step_scan_in
set_input_delay {*}$step_outside -min 0 $step_scan_in
set_output_delay {*}$step_outside -max 4000 $step_scan_out
set_output_delay {*}$step_outside -min 0 $step_scan_out

# RING CLOCK: RING (SOUTH)
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# RING CLOCK: SCAN CHAIN 9
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9]}]

# RESETS
# Each reset pin drives only the asynchronous clear of the catcher flops of
# the reset synchronizers in both domains. Bound it to one period of the
# capturing clock and leave removal to the two flops behind the catcher,
# from whose output every synchronous reset is timed as a normal path.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_step_n] -to [get_clocks step_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_step_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports rst_step_n]

# The ring reset is bounded the same way, into both domains.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_clocks step_clk]
set_false_path -hold -from [get_ports rst_ring_n]

# RING NODE CROSSINGS
# The ring side holds the request fields steady from before its toggle
# until the acknowledge returns, and the step side samples them only after
# its two-flop synchronizer has passed the toggle. The fields have no reset,
# so a ring reset that the step side has not seen yet leaves them as they
# are. One step bounds the skew between toggle and data.
set ring_request [get_cells {*u_ring_node?req_*_q*}]
set_max_delay 1111 -ignore_clock_latency -from $ring_request -to [get_clocks step_clk]
set_false_path -hold -from $ring_request -to [get_clocks step_clk]

# The ring half's reset is registered and synchronized back into the step
# domain, where it holds the step half of the handshake in reset until the
# ring half has been through its own reset. One step bounds it.
set ring_link_ready [get_cells {*u_ring_node?ring_link_ready_q*}]
set_max_delay 1111 -ignore_clock_latency -from $ring_link_ready -to [get_clocks step_clk]
set_false_path -hold -from $ring_link_ready -to [get_clocks step_clk]

# The step side answers the same way, with its acknowledge toggle and the
# held response, into the ring domain's synchronizer. The response has no
# reset, so a step reset that the ring side has not seen yet leaves it as
# it is.
set step_response [get_cells {*u_ring_node?ack_toggle_q* *u_ring_node?rsp_*_q*}]
set_max_delay 10000 -ignore_clock_latency -from $step_response -to [get_clocks ring_clk]
set_false_path -hold -from $step_response -to [get_clocks ring_clk]
