LAYOUT_CHECKS := $(BUILD)/ownchecks/layout
LAYOUT_SESSION_SECONDS ?= 3600
LAYOUT_COUPLING_FACTOR ?= 1.0
LAYOUT_SDC_DIR ?= constraints
LAYOUT_TIMING_SESSIONS ?= slow.func slow.shift fast.func fast.shift
LAYOUT_SKEW_SESSIONS ?= slow.func fast.func
LAYOUT_CLUSTER_NETLIST ?= $(BUILD)/epc_cluster/final/final.v
LAYOUT_CLUSTER_DEF ?= $(BUILD)/epc_cluster/final/final.def
LAYOUT_CLUSTER_SPEF ?= $(BUILD)/epc_cluster/spef/epc_cluster.spef
LAYOUT_TILE_NETLIST ?= $(BUILD)/epc_tile/final/final.v
LAYOUT_TILE_DEF ?= $(BUILD)/epc_tile/final/final.def
LAYOUT_TILE_SYNTHESIS ?= $(BUILD)/epc_tile/synth/epc_tile.v
LAYOUT_TILE_LEF ?= $(BUILD)/epc_tile/views_slow/epc_tile.lef
LAYOUT_TILE_SPEF = $(BUILD)/epc_tile/views_$(1)/epc_tile.spef
LAYOUT_KIT_LEFS = $(shell echo 'source flow/common/platform.tcl; puts [concat $$tech_lef $$cell_lefs $$sram_lef]' | tclsh)
LAYOUT_PIN_ACCESS_DEPTH = $(shell echo 'source flow/tile/settings.tcl; puts $$pin_access_depth' | tclsh)

FLAT_INPUTS = $(LAYOUT_CLUSTER_NETLIST) $(LAYOUT_CLUSTER_SPEF) $(LAYOUT_TILE_NETLIST) \
	$(call LAYOUT_TILE_SPEF,slow) $(call LAYOUT_TILE_SPEF,fast) \
	$(LAYOUT_SDC_DIR)/epc_cluster.func.sdc $(LAYOUT_SDC_DIR)/epc_cluster.shift.sdc scripts/flat_design.tcl

# FLAT SESSIONS
# Arguments: corner, mode, result folder, coupling factor.
flat_environment = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(LAYOUT_SDC_DIR)/epc_cluster.$(2).sdc \
  FLAT_CLUSTER_NETLIST=$(LAYOUT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(LAYOUT_CLUSTER_SPEF) \
  FLAT_TILE_NETLIST=$(LAYOUT_TILE_NETLIST) FLAT_TILE_SPEF=$(call LAYOUT_TILE_SPEF,$(1)) \
  FLAT_COUPLING_FACTOR=$(4) FLAT_ARRIVALS=$(3)/$(1).$(2).arrivals

# Arguments: script, sessions as corner.mode, result folder, verdict tag,
# and optionally the coupling factor and further environment.
# Each session is a timer of its own, started in the background so that all
# of them run at once, and each must exit cleanly with its own PASS line.
define flat_sessions
mkdir -p $(3); status=0; pids=""; \
for session in $(2); do \
  corner=$${session%.*}; mode=$${session#*.}; \
  $(call flat_environment,$$corner,$$mode,$(3),$(or $(5),$(LAYOUT_COUPLING_FACTOR))) $(6) \
  timeout $(LAYOUT_SESSION_SECONDS) sta -no_init -no_splash -exit $(1) > $(3)/$$session.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || status=1; done; \
for session in $(2); do \
  grep -E '^$(4) ' $(3)/$$session.log || true; \
  grep -qE '^$(4) [a-z]+ [a-z ]*PASS$$' $(3)/$$session.log || status=1; \
  grep -E '^runtime' $(3)/$$session.log | sed "s/^/$$session /"; \
done; \
if [ $$status -eq 0 ]; then echo "$(4) PASS"; else echo "$(4) FAIL"; exit 1; fi
endef

.PHONY: check-flat-timing check-crosstalk check-clock-skew check-layout-figures measure-hold-margin

# FLAT TIMING ACROSS THE HIERARCHY
check-flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	@$(call flat_sessions,scripts/flat_timing.tcl,$(LAYOUT_TIMING_SESSIONS),$(LAYOUT_CHECKS)/timing,FLAT-TIMING)

# CROSSTALK BOUNDS
# Setup at SS in func with every coupling capacitor at twice its value, and
# hold at FF in both modes with coupling at zero, each flat with every SPEF.
# The specification derives both bounds. The worst endpoints are listed with
# the longest net of their path, its routed length and its coupling share.
CROSSTALK_SETUP_FACTOR := 2.0
CROSSTALK_HOLD_FACTOR := 0.0
CROSSTALK_LIST ?= 40
LAYOUT_LENGTHS := $(LAYOUT_CHECKS)/lengths
CROSSTALK_LENGTHS = cluster=$(LAYOUT_LENGTHS)/cluster.len tile=$(LAYOUT_LENGTHS)/tile.len

$(LAYOUT_LENGTHS)/cluster.len: $(LAYOUT_CLUSTER_DEF) scripts/net_lengths.py
	@mkdir -p $(@D)
	python3 scripts/net_lengths.py $< $@

$(LAYOUT_LENGTHS)/tile.len: $(LAYOUT_TILE_DEF) scripts/net_lengths.py
	@mkdir -p $(@D)
	python3 scripts/net_lengths.py $< $@

check-crosstalk: $(FLAT_INPUTS) scripts/flat_timing.tcl $(LAYOUT_LENGTHS)/cluster.len $(LAYOUT_LENGTHS)/tile.len
	@mkdir -p $(LAYOUT_CHECKS); failed=0; \
	($(call flat_sessions,scripts/flat_timing.tcl,slow.func,$(LAYOUT_CHECKS)/crosstalk_setup,CROSSTALK-SETUP,$(CROSSTALK_SETUP_FACTOR),FLAT_TAG=CROSSTALK-SETUP FLAT_CHECKS=setup FLAT_LIST=$(CROSSTALK_LIST) FLAT_LENGTHS="$(CROSSTALK_LENGTHS)")) & setup=$$!; \
	($(call flat_sessions,scripts/flat_timing.tcl,fast.func fast.shift,$(LAYOUT_CHECKS)/crosstalk_hold,CROSSTALK-HOLD,$(CROSSTALK_HOLD_FACTOR),FLAT_TAG=CROSSTALK-HOLD FLAT_CHECKS=hold FLAT_LIST=$(CROSSTALK_LIST) FLAT_LENGTHS="$(CROSSTALK_LENGTHS)")) > $(LAYOUT_CHECKS)/crosstalk_hold.txt 2>&1 & hold=$$!; \
	wait $$setup || failed=1; wait $$hold || failed=1; cat $(LAYOUT_CHECKS)/crosstalk_hold.txt; \
	if [ $$failed -eq 0 ]; then echo "CROSSTALK PASS"; else echo "CROSSTALK FAIL"; exit 1; fi

# HOLD MARGIN FOR THE TILES' WIRES
# The top repairs the hold bound with the tiles as views, whose wires count
# their coupling once, while the bound counts none anywhere. The flat hold
# listing at FF is made both ways, with the coupling capacitors taken out of
# the SPEF copies that count none (the timer takes one coupling factor for
# every SPEF), and the largest gain of a bus path from the tiles' coupling
# is the margin that the repair needs.
HOLD_MARGIN := $(LAYOUT_CHECKS)/hold_margin
HOLD_MARGIN_LIST ?= 4000

$(HOLD_MARGIN)/cluster_none.spef: $(LAYOUT_CLUSTER_SPEF) scripts/strip_coupling.py
	@mkdir -p $(@D)
	python3 scripts/strip_coupling.py $< $@

$(HOLD_MARGIN)/tile_none.spef: $(call LAYOUT_TILE_SPEF,fast) scripts/strip_coupling.py
	@mkdir -p $(@D)
	python3 scripts/strip_coupling.py $< $@

measure-hold-margin: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/hold_margin.py \
		$(HOLD_MARGIN)/cluster_none.spef $(HOLD_MARGIN)/tile_none.spef $(LAYOUT_LENGTHS)/cluster.len $(LAYOUT_LENGTHS)/tile.len
	@failed=0; \
	($(call flat_sessions,scripts/flat_timing.tcl,fast.func fast.shift,$(HOLD_MARGIN)/once,CROSSTALK-HOLD,1.0,FLAT_TAG=CROSSTALK-HOLD FLAT_CHECKS=hold FLAT_LIST=$(HOLD_MARGIN_LIST) FLAT_CLUSTER_SPEF=$(HOLD_MARGIN)/cluster_none.spef FLAT_LENGTHS="$(CROSSTALK_LENGTHS)")) > $(HOLD_MARGIN)/once.txt 2>&1 & once=$$!; \
	($(call flat_sessions,scripts/flat_timing.tcl,fast.func fast.shift,$(HOLD_MARGIN)/none,CROSSTALK-HOLD,1.0,FLAT_TAG=CROSSTALK-HOLD FLAT_CHECKS=hold FLAT_LIST=$(HOLD_MARGIN_LIST) FLAT_CLUSTER_SPEF=$(HOLD_MARGIN)/cluster_none.spef FLAT_TILE_SPEF=$(HOLD_MARGIN)/tile_none.spef FLAT_COUPLING_EXPECTED=0 FLAT_LENGTHS="$(CROSSTALK_LENGTHS)")) > $(HOLD_MARGIN)/none.txt 2>&1 & none=$$!; \
	wait $$once || failed=1; wait $$none || failed=1; cat $(HOLD_MARGIN)/once.txt $(HOLD_MARGIN)/none.txt; \
	python3 scripts/hold_margin.py --once $(HOLD_MARGIN)/once/fast.func.log $(HOLD_MARGIN)/once/fast.shift.log \
	  --none $(HOLD_MARGIN)/none/fast.func.log $(HOLD_MARGIN)/none/fast.shift.log \
	  | tee $(HOLD_MARGIN)/margin.txt || failed=1; \
	exit $$failed

# STEP CLOCK SKEW, TILE TO TOP TO TILE
check-clock-skew: $(FLAT_INPUTS) scripts/clock_skew.tcl
	@$(call flat_sessions,scripts/clock_skew.tcl,$(LAYOUT_SKEW_SESSIONS),$(LAYOUT_CHECKS)/skew,CLOCK-SKEW)

# UTILIZATION, CHANNELS, OUTLINES, TOP WIRING IN THE TILES AND SLVT SHARE
check-layout-figures: $(LAYOUT_CLUSTER_DEF) $(LAYOUT_TILE_DEF) $(LAYOUT_TILE_SYNTHESIS) $(LAYOUT_TILE_LEF) \
		flow/tile/settings.tcl scripts/layout_figures.py
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/layout_figures.py --cluster-def $(LAYOUT_CLUSTER_DEF) --tile-def $(LAYOUT_TILE_DEF) \
	  --tile-synthesis $(LAYOUT_TILE_SYNTHESIS) --tile-settings flow/tile/settings.tcl \
	  --pin-access-depth $(LAYOUT_PIN_ACCESS_DEPTH) \
	  $(addprefix --lef ,$(LAYOUT_KIT_LEFS) $(LAYOUT_TILE_LEF)) > $(LAYOUT_CHECKS)/figures.log 2>&1; \
	status=$$?; cat $(LAYOUT_CHECKS)/figures.log; exit $$status

# CELLS BY THRESHOLD-VOLTAGE FLAVOUR
LAYOUT_LIBERTY_SS = $(shell echo 'source flow/common/platform.tcl; puts $$liberty_ss' | tclsh)

.PHONY: cell-flavours scan-lengths hold-buffers
cell-flavours: $(LAYOUT_CLUSTER_NETLIST) $(LAYOUT_TILE_NETLIST) scripts/cell_flavours.py
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/cell_flavours.py --level tile=$(LAYOUT_TILE_NETLIST):epc_tile \
	  --level top=$(LAYOUT_CLUSTER_NETLIST):epc_cluster $(addprefix --liberty ,$(LAYOUT_LIBERTY_SS)) \
	  --output $(LAYOUT_CHECKS)/flavours.txt --json $(LAYOUT_CHECKS)/flavours.json

# SCAN LINK LENGTHS
scan-lengths: $(LAYOUT_CLUSTER_NETLIST) $(LAYOUT_CLUSTER_DEF) $(LAYOUT_TILE_NETLIST) $(LAYOUT_TILE_DEF) \
		$(LAYOUT_TILE_LEF) scripts/scan_lengths.py scripts/scan_chains.py
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/scan_lengths.py --level tile=$(LAYOUT_TILE_NETLIST):$(LAYOUT_TILE_DEF):epc_tile:2 \
	  --level top=$(LAYOUT_CLUSTER_NETLIST):$(LAYOUT_CLUSTER_DEF):epc_cluster:10 \
	  $(addprefix --lef ,$(LAYOUT_KIT_LEFS) $(LAYOUT_TILE_LEF)) \
	  --output $(LAYOUT_CHECKS)/scan_lengths.txt --json $(LAYOUT_CHECKS)/scan_lengths.json

# HOLD BUFFERS OF THE TOP
# The stage databases are read in flow order to tell which repair added each
# buffer. Hold is timed flat at FF in both modes, with coupling counted as
# the crosstalk hold bound counts it.
HOLD_BUFFERS := $(LAYOUT_CHECKS)/hold_buffers
HOLD_COUPLING_FACTOR ?= $(CROSSTALK_HOLD_FACTOR)
HOLD_STAGE_DATABASES ?= $(foreach stage,cts global route eco,$(stage)=$(BUILD)/epc_cluster/$(stage)/epc_cluster.odb)

HOLD_STAGE_NAMES = $(foreach entry,$(HOLD_STAGE_DATABASES),\
	--stage $(firstword $(subst =, ,$(entry)))=$(HOLD_BUFFERS)/stages/$(firstword $(subst =, ,$(entry))).names)

hold-buffers: $(FLAT_INPUTS) scripts/hold_paths.tcl scripts/hold_names.tcl scripts/hold_buffers.py
	@mkdir -p $(HOLD_BUFFERS)/stages
	@for entry in $(HOLD_STAGE_DATABASES); do \
	  stage=$${entry%%=*}; rm -f $(HOLD_BUFFERS)/stages/$$stage.names; \
	  HOLD_DATABASE=$${entry#*=} HOLD_NAMES=$(HOLD_BUFFERS)/stages/$$stage.names \
	  $(call layout_query,scripts/hold_names.tcl,$(HOLD_BUFFERS)/stages/$$stage.log); \
	  [ -f $(HOLD_BUFFERS)/stages/$$stage.names ] || \
	  { echo "HOLD-BUFFERS FAIL cannot read $${entry#*=}, see $(HOLD_BUFFERS)/stages/$$stage.log"; exit 1; }; \
	  tail -n 1 $(HOLD_BUFFERS)/stages/$$stage.log; \
	done
	@python3 scripts/hold_buffers.py --netlist $(LAYOUT_CLUSTER_NETLIST) $(HOLD_STAGE_NAMES) --stages-only \
	  --output $(HOLD_BUFFERS)/hold_buffers.txt --json $(HOLD_BUFFERS)/hold_buffers.json
	@$(call flat_sessions,scripts/hold_paths.tcl,fast.func fast.shift,$(HOLD_BUFFERS),HOLD-PATHS,$(HOLD_COUPLING_FACTOR),HOLD_OUTPUT=$(HOLD_BUFFERS)/$$session)
	@python3 scripts/hold_buffers.py --netlist $(LAYOUT_CLUSTER_NETLIST) $(HOLD_STAGE_NAMES) \
	  --functional $(HOLD_BUFFERS)/fast.func --shift $(HOLD_BUFFERS)/fast.shift \
	  --output $(HOLD_BUFFERS)/hold_buffers.txt --json $(HOLD_BUFFERS)/hold_buffers.json

# SPARE CELLS
# Each level's spares in its final DEF against the place stage's list, with
# the island mix and the reach bound from the level's flow settings. The
# top's DEF holds the tiles as macros, so only the top's own cells count.
LAYOUT_CELL_LEFS = $(shell echo 'source flow/common/platform.tcl; puts $$cell_lefs' | tclsh)
LAYOUT_TILE_SPARES ?= $(BUILD)/epc_tile/place/spares.txt
LAYOUT_CLUSTER_SPARES ?= $(BUILD)/epc_cluster/place/spares.txt
spare_setting = $(shell echo 'source flow/$(1)/settings.tcl; puts $$$(2)' | tclsh)

# Spare flops must hang behind the root clock gate, which has the same name
# at both levels, or on a free-running branch.
LAYOUT_ROOT_GATE = $(call spare_setting,tile,root_gate_name)

# Arguments: level, flow folder, final DEF, spare list.
define spare_check
mkdir -p $(LAYOUT_CHECKS)/spares; \
python3 scripts/spare_cells.py check --level $(1) --def $(3) --spares $(4) \
  --mix "$(call spare_setting,$(2),spare_mix)" --reach-max "$(call spare_setting,$(2),spare_reach_max)" \
  --root-gate "$(LAYOUT_ROOT_GATE)" \
  $(addprefix --lef ,$(LAYOUT_CELL_LEFS)) > $(LAYOUT_CHECKS)/spares/$(1).log 2>&1; \
status=$$?; cat $(LAYOUT_CHECKS)/spares/$(1).log; exit $$status
endef

.PHONY: check-spares-tile check-spares-cluster
check-spares-tile: $(LAYOUT_TILE_DEF) $(LAYOUT_TILE_SPARES) flow/tile/settings.tcl scripts/spare_cells.py
	@$(call spare_check,tile,tile,$(LAYOUT_TILE_DEF),$(LAYOUT_TILE_SPARES))

check-spares-cluster: $(LAYOUT_CLUSTER_DEF) $(LAYOUT_CLUSTER_SPARES) flow/cluster/settings.tcl scripts/spare_cells.py
	@$(call spare_check,cluster,cluster,$(LAYOUT_CLUSTER_DEF),$(LAYOUT_CLUSTER_SPARES))
