# STEP CLOCK
create_clock -name step_clk -period 10000 [get_ports step_clk]
set_clock_uncertainty -setup 30 [get_clocks step_clk]
set_clock_uncertainty -hold 8 [get_clocks step_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds scan_en high, which opens every clock gate and selects
# each scan flop's scan input.
set_case_analysis 1 [get_ports scan_en]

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

# STEP CLOCK: SCAN CHAINS
set_input_delay {*}$step_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$step_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$step_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$step_outside -min 0 [get_ports scan_out*]
