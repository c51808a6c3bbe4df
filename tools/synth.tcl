source flow/common/platform.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# Macro views come last because the first Liberty file sets the units.
set_thread_count $::env(THREADS)
read_liberty -dont_use $dont_use_cells {*}$liberty_ss {*}$::env(SYNTH_MACRO_LIBS)
read_lef $tech_lef {*}$cell_lefs {*}$::env(SYNTH_MACRO_LEFS)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An instantiated clock gate whose enable folds to a constant is kept only
# under dont_touch, and every gate of the wrapper must reach the layout.
set_dont_touch [get_cells -hier *u_icg*]

synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
