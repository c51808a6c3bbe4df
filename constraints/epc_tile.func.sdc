# STEP CLOCK
create_clock -name step_clk -period 1111 [get_ports step_clk]
set_clock_uncertainty -setup 30 [get_clocks step_clk]
set_clock_uncertainty -hold 8 [get_clocks step_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan shift off, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# STEP CLOCK: BROADCAST BUS
# The hop from result_q to bsel_q is shared between the sending tile, the
# top and the receiving tile, as derived in the section Tile budgets of
# "Camrose-EPC timing constraints".
set step_outside [at_mean_arrival step_clk]
set_input_delay {*}$step_outside -max 701 [get_ports bcast*]
set_input_delay {*}$step_outside -min 0 [get_ports bcast*]
set_output_delay {*}$step_outside -max 901 [get_ports result*]
set_output_delay {*}$step_outside -min 0 [get_ports result*]

# STEP CLOCK: INSTRUCTION, STALL AND RESET
set_input_delay {*}$step_outside -max 881 [get_ports {instr* stall_in}]
set_input_delay {*}$step_outside -min 0 [get_ports {instr* stall_in}]
set_input_delay {*}$step_outside -max 681 [get_ports rst_step_n]
set_input_delay {*}$step_outside -min 0 [get_ports rst_step_n]

# SCAN CHAINS
# The scan multiplexers pass functional data in this mode, yet the timer
# still checks each scan input's setup, and a chain's last flop still drives
# its scan output. The scan ports are budgeted in shift mode only, so each is
# bounded here to one step.
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1111 -ignore_clock_latency -to [get_ports scan_out*]
