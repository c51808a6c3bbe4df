SYNTH_SCRIPT := tools/synth.tcl

# The SDC sources the sign-off helper, and synthesis reads SDC files only
# from folders that it is given.
SYNTH_SDC_DIR := /opt/signoff

LIBERTY_SS := $(shell echo 'source flow/common/platform.tcl; puts $$liberty_ss' | tclsh)

# SYNTHESIS
define synth_command
@mkdir -p $(@D)
SYNTH_TOP=$(or $($(1)_TOP),$(1)) SYNTH_OUT=$(@D) SYNTH_SDC=$($(1)_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
  SYNTH_FILES="$($(1)_RTL)" SYNTH_PARAMETERS="$($(1)_PARAMETERS)" \
  SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
  SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" SYNTH_MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  /usr/bin/time -f %e -o $(@D)/runtime.txt \
  gatesyn $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
  || { tail -40 $(@D)/synth.log; exit 1; }
endef

# LAYOUT
# The hooks hold the layout tool's own options. Each design's stages depend
# on the hooks that its scripts source.
CLOCK_TREE_HOOK := tools/hooks/clock_tree_bounds.tcl
REPAIR_HOOK := tools/hooks/repair_noise.tcl
WIRING_HOOK := tools/hooks/wiring_faults.tcl
epc_tile_HOOKS := $(CLOCK_TREE_HOOK)
epc_cluster_HOOKS := $(CLOCK_TREE_HOOK) $(REPAIR_HOOK)

define layout_command
@mkdir -p $(BUILD)/$(1)/$(2)
DESIGN=$(or $($(1)_TOP),$(1)) DESIGN_SDC=$($(1)_SDC) STAGE_IN=$(3) STAGE_OUT=$(BUILD)/$(1)/$(2) CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK) REPAIR_HOOK=$(REPAIR_HOOK) \
  WIRING_HOOK=$(WIRING_HOOK) \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  /usr/bin/time -f %e -o $(BUILD)/$(1)/$(2)/runtime.txt \
  laypnr -no_init -no_splash -threads $(THREADS) -exit flow/$($(1)_FLOW)/$(2).tcl \
  > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
  || { tail -40 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. Scan is held off and the scan
# outputs, which the RTL ties low, are taken off both sides.
EQUIV_BUDGET_S := 1800

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

define equiv_command
rm -rf $(BUILD)/$(1)/equiv/in $(BUILD)/$(1)/equiv/passed && mkdir -p $(BUILD)/$(1)/equiv/in
gatesyn ref --top $(1) $(addprefix --lib ,$(LIBERTY_SS) $($(1)_MACRO_LIBS)) \
  $(addprefix --blackbox ,$($(1)_BLACKBOXES)) $(addprefix -G ,$($(1)_PARAMETERS)) \
  --remove-port scan_out --findings $(BUILD)/$(1)/equiv/findings.txt \
  -o $(BUILD)/$(1)/equiv/in/ref.v $($(1)_RTL) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
python3 scripts/drop_ports.py $(2) scan_out > $(BUILD)/$(1)/equiv/in/net.v
cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(call quoted_list,$(LIBERTY_SS) $($(1)_MACRO_LIBS))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['step_clk']" \
  "constants: {scan_en: 0, 'scan_in[0]': 0, 'scan_in[1]': 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" \
  > $(BUILD)/$(1)/equiv/job.yaml
cd $$(realpath $(BUILD)/$(1)/equiv) && /usr/bin/time -f %e -o runtime.txt \
  eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
endef
