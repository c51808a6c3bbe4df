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

.PHONY: check-scan check-reset-x check-stall-power check-stall-latency
check-scan: $(OWNCHECKS)/scan/chains.svh $(OWNCHECKS)/asap7_cells.sv tests/ownchecks/scan_tb.sv tests/ownchecks/ring_access.svh
	@$(call ownchecks_sim,$(OWNCHECKS_GATE_FILES) $(call ownchecks_include,$(OWNCHECKS)/scan) \
	  $(call ownchecks_include,tests/ownchecks) tests/ownchecks/scan_tb.sv,scan_tb,+row_stride=$(SCAN_ROW_STRIDE),$(OWNCHECKS)/scan/scan.log); \
	$(call ownchecks_verdict,SCAN,$(OWNCHECKS)/scan/scan.log)

# UNKNOWN CONTROL OUTPUTS AFTER RESET
check-reset-x: tests/ownchecks/reset_x_tb.sv tests/ownchecks/ring_access.svh $(OWNCHECKS_RTL_FILES)
	@mkdir -p $(OWNCHECKS)/reset_x
	@$(call ownchecks_sim,$(OWNCHECKS_RTL_FILES) $(call ownchecks_include,tests/ownchecks) tests/ownchecks/reset_x_tb.sv,reset_x_tb,,$(OWNCHECKS)/reset_x/reset_x.log); \
	$(call ownchecks_verdict,RESET-X,$(OWNCHECKS)/reset_x/reset_x.log)

# STALLED AND RUNNING POWER
# The routed netlists are taken where they exist, else the placed netlists.
# A routed netlist is analysed with its own extraction and never with pin
# loads alone, so its SPEF is named outright and a missing one fails.
POWER := $(OWNCHECKS)/stall_power
POWER_TILE_ROUTED := $(wildcard $(BUILD)/epc_tile/final/final.v)
POWER_TILE_NETLIST ?= $(or $(POWER_TILE_ROUTED),$(OWNCHECKS_TILE_NETLIST))
POWER_TILE_SPEF ?= $(if $(POWER_TILE_ROUTED),$(BUILD)/epc_tile/views_slow/epc_tile.spef)
POWER_CLUSTER_ROUTED := $(wildcard $(BUILD)/epc_cluster/final/final.v)
POWER_CLUSTER_NETLIST ?= $(or $(POWER_CLUSTER_ROUTED),$(OWNCHECKS_CLUSTER_NETLIST))
POWER_CLUSTER_SPEF ?= $(if $(POWER_CLUSTER_ROUTED),$(BUILD)/epc_cluster/spef/epc_cluster.spef)

# Tile views for the top, one per corner
POWER_TILE_LIBERTY_ss ?= $(if $(POWER_TILE_ROUTED),$(BUILD)/epc_tile/views_slow/epc_tile_ss.lib)
POWER_TILE_LIBERTY_tt ?= $(if $(POWER_TILE_ROUTED),$(BUILD)/epc_tile/views_typical/epc_tile_tt.lib)
POWER_TILE_VIEWS = $(foreach corner,$(POWER_CORNERS),$(if $(POWER_TILE_LIBERTY_$(corner)),$(corner)=$(POWER_TILE_LIBERTY_$(corner))))
POWER_NETLISTS = $(POWER_TILE_NETLIST) $(POWER_CLUSTER_NETLIST)
POWER_SIM_FILES = $(POWER)/asap7_cells.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv \
	$(POWER_NETLISTS) tb/epc_tb.sv tests/ownchecks/power_tb.sv
POWER_SCOPE := power_tb.bench.dut
POWER_RUNNING_ACTIVITY ?= $(POWER)/running.saif
POWER_STALLED_ACTIVITY ?= $(POWER)/stalled.saif
POWER_WINDOWS ?= $(POWER)/windows.txt
POWER_CORNERS ?= ss tt
POWER_JOBS ?= 4
POWER_SESSION_SECONDS ?= 2400

# The specification's limit
STALL_POWER_LIMIT_PCT := 15

# Every product below is kept and remade in turn, even where a later one
# still exists.
.NOTINTERMEDIATE: $(POWER)/inputs.sha $(POWER)/asap7_cells.sv $(POWER)/windows.txt $(POWER)/running.saif $(POWER)/stalled.saif

power_window = $$(awk '$$1 == "$(1)" {print $$2}' $(POWER_WINDOWS))
power_window_ps = $$(awk '$$1 == "$(1)_start_ns" {start = $$2} $$1 == "$(1)_end_ns" {end = $$2} \
	END {printf "%d", (end - start) * 1000 + 0.5}' $(POWER_WINDOWS))

# The netlists are stamped by content rather than named as prerequisites, so
# that the check measures the layout as it stands and never starts the flow.
# The stamp hangs on a phony target, which unlike FORCE is never taken for
# an intermediate file that need not be made. Only the simulations hang on
# it, and every analysis reads the parasitics afresh.
.PHONY: power-inputs
$(POWER)/inputs.sha: power-inputs
	@python3 scripts/stamp.py $@ $(POWER_NETLISTS)

# Parasitics and views, checked ahead of the simulations
.PHONY: power-parasitics
power-parasitics:
	@python3 scripts/stall_power.py inputs --corners $(POWER_CORNERS) \
	  --tile-netlist $(POWER_TILE_NETLIST) --tile-spef "$(POWER_TILE_SPEF)" \
	  --top-netlist $(POWER_CLUSTER_NETLIST) --top-spef "$(POWER_CLUSTER_SPEF)" --tile-views "$(POWER_TILE_VIEWS)"

$(POWER)/asap7_cells.sv: $(POWER)/inputs.sha scripts/cell_models.py flow/common/platform.tcl
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(addprefix --netlist ,$(POWER_NETLISTS)) \
	  $(addprefix --liberty ,$(OWNCHECKS_CELL_LIBS)) --skip ICGx1_ASAP7_75t_L --output $@

# Windows of the workload
$(POWER)/windows.txt: $(POWER)/inputs.sha $(POWER)/asap7_cells.sv tb/epc_tb.sv tests/ownchecks/power_tb.sv $(BENCH_CASES)
	@$(call ownchecks_sim,$(POWER_SIM_FILES),power_tb,+test=workload,$(POWER)/windows.log); \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(POWER)/windows.log; then \
	  echo "STALL-POWER FAIL the workload fails on the netlists, see $(POWER)/windows.log"; exit 1; fi
	@grep -E '^FIGURE (run_start|run_end|stall_start|stall_end)_ns [0-9.]+$$' $(POWER)/windows.log | cut -d' ' -f2- > $@
	@[ $$(wc -l < $@) -eq 4 ] || { echo "STALL-POWER FAIL the workload gives no windows"; rm $@; exit 1; }
	@cat $@

# Activity of each window
$(POWER)/running.saif $(POWER)/stalled.saif: OWNCHECKS_SIM_THREADS = 2
$(POWER)/running.saif $(POWER)/stalled.saif &: $(POWER)/windows.txt tools/ownchecks.mk
	@running_from=$(call power_window,run_start_ns); running_to=$(call power_window,run_end_ns); \
	stalled_from=$(call power_window,stall_start_ns); stalled_to=$(call power_window,stall_end_ns); \
	($(call ownchecks_sim,$(POWER_SIM_FILES) $(call ownchecks_activity_ns,$(POWER)/running.saif,$(POWER_SCOPE),$$running_from),power_tb,+test=workload +window_end_ns=$$running_to,$(POWER)/running.log)) & running=$$!; \
	($(call ownchecks_sim,$(POWER_SIM_FILES) $(call ownchecks_activity_ns,$(POWER)/stalled.saif,$(POWER_SCOPE),$$stalled_from),power_tb,+test=workload +window_end_ns=$$stalled_to,$(POWER)/stalled.log)) & stalled=$$!; \
	status=0; wait $$running || status=1; wait $$stalled || status=1; \
	if [ $$status -ne 0 ]; then rm -f $(POWER)/running.saif $(POWER)/stalled.saif; \
	  echo "STALL-POWER FAIL an activity run failed, see $(POWER)/running.log and $(POWER)/stalled.log"; exit 1; fi

# One analysis session per tile and corner, and one for the top with the
# tiles as macros of their views.
define power_session
part=$$0; corner=$$1; \
liberty=; \
if [ $$part = top ]; then design=epc_cluster; netlist=$(POWER_CLUSTER_NETLIST); spef=$(POWER_CLUSTER_SPEF); clocks="step_clk ring_clk"; \
  for view in $(POWER_TILE_VIEWS); do if [ $${view%%=*} = $$corner ]; then liberty=$${view#*=}; fi; done; \
else design=epc_tile; netlist=$(POWER_TILE_NETLIST); spef=$(POWER_TILE_SPEF); clocks=step_clk; fi; \
POWER_DESIGN=$$design POWER_CORNER=$$corner POWER_NETLIST=$$netlist POWER_SPEF="$$spef" POWER_CLOCK_PORTS="$$clocks" \
POWER_BLOCK_LIBERTY="$$liberty" \
POWER_ACTIVITY="running $(POWER)/running/$$part.saif stalled $(POWER)/stalled/$$part.saif" \
POWER_OUTPUT=$(POWER)/reports/$$part.$$corner \
timeout $(POWER_SESSION_SECONDS) sta -no_init -no_splash -exit scripts/stall_power.tcl > $(POWER)/reports/$$part.$$corner.log 2>&1; \
echo $$? > $(POWER)/reports/$$part.$$corner.status
endef

check-stall-power: power-parasitics $(POWER_RUNNING_ACTIVITY) $(POWER_STALLED_ACTIVITY) $(POWER_WINDOWS) \
	$(POWER)/inputs.sha scripts/stall_power.py scripts/stall_power.tcl
	@rm -rf $(POWER)/running $(POWER)/stalled $(POWER)/reports
	@mkdir -p $(POWER)/reports
	@python3 scripts/stall_power.py split --activity $(POWER_RUNNING_ACTIVITY) --scope $(POWER_SCOPE) \
	  --window-ps $(call power_window_ps,run) --output $(POWER)/running && \
	python3 scripts/stall_power.py split --activity $(POWER_STALLED_ACTIVITY) --scope $(POWER_SCOPE) \
	  --window-ps $(call power_window_ps,stall) --output $(POWER)/stalled || \
	{ echo "STALL-POWER FAIL the activity cannot be split"; exit 1; }
	@for corner in $(POWER_CORNERS); do for tile in $$(seq 0 15); do echo tile$$tile $$corner; done; echo top $$corner; done | \
	  xargs -P $(POWER_JOBS) -L 1 sh -c '$(power_session)'
	@python3 scripts/stall_power.py summary --reports $(POWER)/reports --corners $(POWER_CORNERS) \
	  --limit-pct $(STALL_POWER_LIMIT_PCT) --tile-netlist $(POWER_TILE_NETLIST) --tile-spef "$(POWER_TILE_SPEF)" \
	  --top-netlist $(POWER_CLUSTER_NETLIST) --top-spef "$(POWER_CLUSTER_SPEF)" --tile-views "$(POWER_TILE_VIEWS)" \
	  > $(POWER)/summary.txt; \
	status=$$?; grep -vE '^STALL-POWER (PASS|FAIL)' $(POWER)/summary.txt; (exit $$status); \
	$(call ownchecks_verdict,STALL-POWER,$(POWER)/summary.txt)

# POWER BY COMPONENT, PART AND FLAVOUR
# Read from the reports of the stalled-power check, which runs first.
.PHONY: power-split power-baseline
power-split: check-stall-power scripts/stall_power.py
	@python3 scripts/stall_power.py breakdown --reports $(POWER)/reports --corners $(POWER_CORNERS) \
	  --output $(POWER)/split.txt --json $(POWER)/split.json

# FIGURES FOR LATER RELEASES
# One file with the power split, the flavours, the hold buffers and the scan
# links, which a later release compares with its own.
BASELINE_JSON ?= $(OWNCHECKS)/baseline.json

power-baseline: power-split cell-flavours hold-buffers scan-lengths scripts/baseline.py
	@python3 scripts/baseline.py --power $(POWER)/split.json --flavours $(LAYOUT_CHECKS)/flavours.json \
	  --hold $(HOLD_BUFFERS)/hold_buffers.json --scan $(LAYOUT_CHECKS)/scan_lengths.json \
	  --netlist tile=$(LAYOUT_TILE_NETLIST) --netlist top=$(LAYOUT_CLUSTER_NETLIST) \
	  --netlist power_tile=$(POWER_TILE_NETLIST) --netlist power_top=$(POWER_CLUSTER_NETLIST) --output $(BASELINE_JSON)

# STALL LATENCY
# A trace from the end of the running window to just past the stalled one
# holds the hold, the stall and the release.
check-stall-latency: $(POWER)/windows.txt scripts/stall_latency.py
	@$(call ownchecks_sim,$(POWER_SIM_FILES),power_tb,+test=workload +dump_file=$(POWER)/stall.vcd \
	  +dump_from_ns=$(call power_window,run_end_ns) \
	  +dump_to_ns=$$(awk '$$1 == "stall_end_ns" {print $$2 + 20}' $(POWER)/windows.txt),$(POWER)/trace.log) || \
	{ echo "STALL-LATENCY FAIL the trace run failed, see $(POWER)/trace.log"; exit 1; }
	@python3 scripts/stall_latency.py --vcd $(POWER)/stall.vcd --scope $(POWER_SCOPE) \
	  --tile-scope '$(POWER_SCOPE).g_tile[0].u_tile' --cluster-netlist $(POWER_CLUSTER_NETLIST) \
	  --tile-netlist $(POWER_TILE_NETLIST) > $(POWER)/latency.txt 2>&1; \
	$(call ownchecks_verdict,STALL-LATENCY,$(POWER)/latency.txt)
