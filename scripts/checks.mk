OWNCHECKS := $(BUILD)/ownchecks
OWNCHECKS_TILE_NETLIST ?= $(BUILD)/epc_tile/place/epc_tile.v
OWNCHECKS_CLUSTER_NETLIST ?= $(BUILD)/epc_cluster/place/epc_cluster.v
OWNCHECKS_NETLISTS = $(OWNCHECKS_TILE_NETLIST) $(OWNCHECKS_CLUSTER_NETLIST)
OWNCHECKS_CELL_LIBS = $(shell echo 'source flow/common/platform.tcl; puts $$liberty_tt' | tclsh)
OWNCHECKS_GATE_FILES = $(OWNCHECKS)/asap7_cells.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
	$(OWNCHECKS_NETLISTS)
OWNCHECKS_RTL_FILES = $(filter-out tb/epc_tb.sv,$(BENCH_FILES))
SCAN_ROW_STRIDE ?= 1

# The verdict needs both a clean exit and the harness's own PASS line, so a
# crash, a time-out or a missing line fails.
define ownchecks_verdict
status=$$?; line=$$(grep -E '^$(1) (PASS|FAIL)' $(2) | tail -n 1); \
echo "$${line:-$(1) FAIL no result line in $(2)}"; \
[ $$status -eq 0 ] && echo "$$line" | grep -q '^$(1) PASS'
endef

# CELL MODELS
$(OWNCHECKS)/asap7_cells.sv: $(OWNCHECKS_NETLISTS) scripts/cell_models.py flow/common/platform.tcl
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(addprefix --netlist ,$(OWNCHECKS_NETLISTS)) \
	  $(addprefix --liberty ,$(OWNCHECKS_CELL_LIBS)) --skip ICGx1_ASAP7_75t_L --output $@

# SCAN SHIFT AND PROGRAM READ-BACK
$(OWNCHECKS)/scan/chains.svh: $(OWNCHECKS_NETLISTS) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --block $(OWNCHECKS_TILE_NETLIST):epc_tile:2 \
	  --top $(OWNCHECKS_CLUSTER_NETLIST):epc_cluster:10 --park-high '\\(stall_q|stall_part_q)\$$' \
	  --include $@ | tee $(@D)/chains.txt

.PHONY: check-scan check-reset-x check-stall-power
check-scan: $(OWNCHECKS)/scan/chains.svh $(OWNCHECKS)/asap7_cells.sv tests/ownchecks/scan_tb.sv tests/ownchecks/ring_access.svh
	@$(call ownchecks_sim,$(OWNCHECKS_GATE_FILES) $(call ownchecks_include,$(OWNCHECKS)/scan) \
	  $(call ownchecks_include,tests/ownchecks) tests/ownchecks/scan_tb.sv,scan_tb,+row_stride=$(SCAN_ROW_STRIDE),$(OWNCHECKS)/scan/scan.log); \
	$(call ownchecks_verdict,SCAN,$(OWNCHECKS)/scan/scan.log)

# UNKNOWN CONTROL OUTPUTS AFTER RESET
check-reset-x: tests/ownchecks/reset_x_tb.sv tests/ownchecks/ring_access.svh $(OWNCHECKS_RTL_FILES)
	@mkdir -p $(OWNCHECKS)/reset_x
	@$(call ownchecks_sim,$(OWNCHECKS_RTL_FILES) $(call ownchecks_include,tests/ownchecks) tests/ownchecks/reset_x_tb.sv,reset_x_tb,,$(OWNCHECKS)/reset_x/reset_x.log); \
	$(call ownchecks_verdict,RESET-X,$(OWNCHECKS)/reset_x/reset_x.log)
