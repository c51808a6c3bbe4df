SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
THREADS := 8
export THREADS

# DESIGNS
RTL_COMMON := rtl/epc_pkg.sv $(sort $(wildcard rtl/common/*.sv))

epc_tile_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
epc_tile_SDC := constraints/epc_tile.func.sdc
epc_tile_FLOW := tile
epc_tile_BLACKBOXES :=
epc_tile_MACRO_LIBS :=
epc_tile_MACRO_LEFS :=

epc_cluster_RTL := $(epc_tile_RTL) $(sort $(wildcard rtl/top/*.sv))
epc_cluster_SDC := constraints/epc_cluster.func.sdc
epc_cluster_FLOW := cluster
epc_cluster_BLACKBOXES := epc_tile
epc_cluster_MACRO_LIBS := $(BUILD)/epc_tile/views_slow/epc_tile_ss.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
epc_cluster_MACRO_LIBS_FAST := $(BUILD)/epc_tile/views_fast/epc_tile_ff.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
epc_cluster_MACRO_LEFS := $(BUILD)/epc_tile/views_slow/epc_tile.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# TOOLS
include tools/flow.mk
include tb/bench.mk
include tools/fourstate.mk
include tools/ownchecks.mk
include scripts/checks.mk
include scripts/layout_checks.mk

# CONTENT STAMPS
# Every stage depends on a hash of its inputs, which is rewritten only when
# their content changes, so an edit that changes nothing reruns nothing.
STAMP = python3 scripts/stamp.py $@ $(filter-out FORCE,$^)

FORCE:

# SYNTHESIS
define synth_stage
$(BUILD)/$(1)/synth/inputs.sha: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $(SYNTH_SCRIPT) flow/common/platform.tcl scripts/cell_counts.py FORCE
	@$$(STAMP)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synth_command,$(1))
	python3 scripts/cell_counts.py $$@ --max-slvt-share 28 | tee $$(@D)/counts.txt
endef

# LAYOUT STAGES
# Each stage starts from the checkpoint of the stage before it and ends with
# its own product.
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) $$($(1)_SDC) $(FLOW_COMMON) $$($(1)_HOOKS) flow/$$($(1)_FLOW)/settings.tcl flow/$$($(1)_FLOW)/$(2).tcl FORCE
	@$$(STAMP)

$(BUILD)/$(1)/$(2)/$(4): $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call layout_command,$(1),$(2),$(3))
endef

$(eval $(call synth_stage,epc_tile))
$(eval $(call layout_stage,epc_tile,floorplan,$(BUILD)/epc_tile/synth/epc_tile.v,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,pdn,$(BUILD)/epc_tile/floorplan/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,scan,$(BUILD)/epc_tile/pdn/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,gpl,$(BUILD)/epc_tile/scan/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,stitch,$(BUILD)/epc_tile/gpl/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,place,$(BUILD)/epc_tile/stitch/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,report,$(BUILD)/epc_tile/place/epc_tile.odb,timing.rpt))
$(eval $(call layout_stage,epc_tile,abstract,$(BUILD)/epc_tile/place/epc_tile.odb,epc_tile_ss.lib))
$(BUILD)/epc_tile/abstract/epc_tile.lef: $(BUILD)/epc_tile/abstract/epc_tile_ss.lib
$(eval $(call layout_stage,epc_tile,cts,$(BUILD)/epc_tile/place/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,groute,$(BUILD)/epc_tile/cts/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,route,$(BUILD)/epc_tile/groute/epc_tile.odb,epc_tile.odb))
$(eval $(call layout_stage,epc_tile,recover,$(BUILD)/epc_tile/route/epc_tile.odb,epc_tile.odb))
$(BUILD)/epc_tile/recover/inputs.sha: flow/common/recover.tcl
$(eval $(call layout_stage,epc_tile,final,$(BUILD)/epc_tile/recover/epc_tile.odb,final.def))

$(eval $(call layout_stage,epc_tile,views_slow,$(BUILD)/epc_tile/recover/epc_tile.odb,epc_tile_ss.lib))
$(BUILD)/epc_tile/views_slow/epc_tile.lef $(BUILD)/epc_tile/views_slow/epc_tile.spef: $(BUILD)/epc_tile/views_slow/epc_tile_ss.lib
$(eval $(call layout_stage,epc_tile,views_fast,$(BUILD)/epc_tile/recover/epc_tile.odb,epc_tile_ff.lib))
$(eval $(call layout_stage,epc_tile,views_typical,$(BUILD)/epc_tile/recover/epc_tile.odb,epc_tile_tt.lib))

$(BUILD)/epc_tile/final/final.v: $(BUILD)/epc_tile/final/final.def

# GDS
# The routed DEF is streamed with the kit's cell layouts by KLayout.
TILE_LAYOUT_FILES := $(shell echo 'source flow/common/platform.tcl; puts "$$layout_technology $$tech_lef $$cell_lefs $$cell_gds"' | tclsh)

$(BUILD)/epc_tile/final/final.gds: $(BUILD)/epc_tile/final/final.def scripts/merge_gds.py flow/common/platform.tcl
	python3 scripts/merge_gds.py $< $@ --top epc_tile --technology $(word 1,$(TILE_LAYOUT_FILES)) \
	  $(addprefix --lef ,$(filter %.lef,$(TILE_LAYOUT_FILES))) $(addprefix --cells ,$(filter %.gds,$(TILE_LAYOUT_FILES)))

$(BUILD)/epc_tile/place/epc_tile.v $(BUILD)/epc_tile/place/epc_tile.def $(BUILD)/epc_tile/place/spares.txt: \
	$(BUILD)/epc_tile/place/epc_tile.odb

$(eval $(call synth_stage,epc_cluster))
$(eval $(call layout_stage,epc_cluster,floorplan,$(BUILD)/epc_cluster/synth/epc_cluster.v,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,pdn,$(BUILD)/epc_cluster/floorplan/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,scan,$(BUILD)/epc_cluster/pdn/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,gpl,$(BUILD)/epc_cluster/scan/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,stitch,$(BUILD)/epc_cluster/gpl/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,place,$(BUILD)/epc_cluster/stitch/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,report,$(BUILD)/epc_cluster/place/epc_cluster.odb,timing.rpt))
$(eval $(call layout_stage,epc_cluster,groute,$(BUILD)/epc_cluster/place/epc_cluster.odb,congestion.rpt))
$(eval $(call layout_stage,epc_cluster,cts,$(BUILD)/epc_cluster/place/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,global,$(BUILD)/epc_cluster/cts/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,route,$(BUILD)/epc_cluster/global/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,epc_cluster,eco,$(BUILD)/epc_cluster/route/epc_cluster.odb,epc_cluster.odb))
$(BUILD)/epc_cluster/stitch/inputs.sha $(BUILD)/epc_cluster/place/inputs.sha $(BUILD)/epc_cluster/global/inputs.sha: \
	flow/cluster/staging.tcl
$(eval $(call layout_stage,epc_cluster,final,$(BUILD)/epc_cluster/eco/epc_cluster.odb,final.def))
$(eval $(call layout_stage,epc_cluster,spef,$(BUILD)/epc_cluster/eco/epc_cluster.odb,epc_cluster.spef))

# The tile's routed views are inputs of every cluster stage, and its fast
# view of every stage from the clock tree on, which repair at both corners.
CLUSTER_STAGES := floorplan pdn scan gpl stitch place report groute cts global route eco final spef
CLUSTER_CORNER_STAGES := cts global route eco final spef

$(addprefix $(BUILD)/epc_cluster/,$(addsuffix /inputs.sha,$(CLUSTER_STAGES))): \
	$(BUILD)/epc_tile/views_slow/epc_tile_ss.lib $(BUILD)/epc_tile/views_slow/epc_tile.lef
$(addprefix $(BUILD)/epc_cluster/,$(addsuffix /inputs.sha,$(CLUSTER_CORNER_STAGES))): \
	$(BUILD)/epc_tile/views_fast/epc_tile_ff.lib
$(BUILD)/epc_cluster/cts/epc_cluster.odb $(BUILD)/epc_cluster/global/epc_cluster.odb \
	$(BUILD)/epc_cluster/route/epc_cluster.odb $(BUILD)/epc_cluster/eco/epc_cluster.odb \
	$(BUILD)/epc_cluster/final/final.def \
	$(BUILD)/epc_cluster/spef/epc_cluster.spef: \
	export MACRO_LIBS_FAST := $(epc_cluster_MACRO_LIBS_FAST)

$(BUILD)/epc_cluster/final/final.v: $(BUILD)/epc_cluster/final/final.def

# The cluster's GDS takes the tile's drawn layout. The SRAMs have none in
# the kit and stay empty cells, which sign-off reads as black boxes. The
# reader looks for a relative LEF path from the DEF's folder. The ECOs
# stream their DEF with the same recipe.
define cluster_gds_command
python3 scripts/merge_gds.py $< $@ --top epc_cluster --technology $(word 1,$(TILE_LAYOUT_FILES)) \
  $(addprefix --lef ,$(filter %.lef,$(TILE_LAYOUT_FILES)) $(abspath $(epc_cluster_MACRO_LEFS))) \
  $(addprefix --cells ,$(filter %.gds,$(TILE_LAYOUT_FILES)) $(BUILD)/epc_tile/final/final.gds) \
  --black-box fakeram_256x128
endef

$(BUILD)/epc_cluster/final/final.gds: $(BUILD)/epc_cluster/final/final.def $(BUILD)/epc_tile/final/final.gds \
		scripts/merge_gds.py flow/common/platform.tcl
	$(cluster_gds_command)

$(BUILD)/epc_cluster/place/epc_cluster.v $(BUILD)/epc_cluster/place/epc_cluster.def $(BUILD)/epc_cluster/place/spares.txt: \
	$(BUILD)/epc_cluster/place/epc_cluster.odb
$(BUILD)/epc_cluster/groute/overflow.txt: $(BUILD)/epc_cluster/groute/congestion.rpt

# CLUSTER VIEWS
# The abstract and the timing views come from the database that the final
# DEF is written from, one corner a session, each with the tile's view of
# its own corner.
$(eval $(call layout_stage,epc_cluster,abstract,$(BUILD)/epc_cluster/eco/epc_cluster.odb,epc_cluster.lef))
$(eval $(call layout_stage,epc_cluster,views_slow,$(BUILD)/epc_cluster/eco/epc_cluster.odb,epc_cluster_ss.lib))
$(eval $(call layout_stage,epc_cluster,views_fast,$(BUILD)/epc_cluster/eco/epc_cluster.odb,epc_cluster_ff.lib))
$(BUILD)/epc_cluster/views_slow/inputs.sha: $(BUILD)/epc_tile/views_slow/epc_tile_ss.lib
$(BUILD)/epc_cluster/views_fast/inputs.sha: $(BUILD)/epc_tile/views_fast/epc_tile_ff.lib
$(BUILD)/epc_cluster/views_fast/epc_cluster_ff.lib: export MACRO_LIBS_FAST := $(epc_cluster_MACRO_LIBS_FAST)

# HAND-OFF
# Each file of the hand-off by its name there, then the product that it is
# copied from. The cluster has one extraction for both corners. The tile's
# views were each written with an extraction of their own session. With
# METAL_ECO set, the cluster's files are the metal-only ECO's.
VIEWS := $(BUILD)/views
HANDOFF_CLUSTER := $(BUILD)/$(if $(METAL_ECO),epc_cluster_$(METAL_ECO),epc_cluster)
HANDOFF := \
	epc_cluster.lef=$(HANDOFF_CLUSTER)/abstract/epc_cluster.lef \
	epc_cluster_ss.lib=$(HANDOFF_CLUSTER)/views_slow/epc_cluster_ss.lib \
	epc_cluster_ff.lib=$(HANDOFF_CLUSTER)/views_fast/epc_cluster_ff.lib \
	epc_cluster.v=$(HANDOFF_CLUSTER)/final/final.v \
	epc_cluster.spef=$(HANDOFF_CLUSTER)/spef/epc_cluster.spef \
	epc_cluster.gds=$(HANDOFF_CLUSTER)/final/final.gds \
	epc_cluster_spares.txt=$(HANDOFF_CLUSTER)/final/spare_list.txt \
	epc_cluster.func.sdc=constraints/epc_cluster.func.sdc \
	epc_cluster.shift.sdc=constraints/epc_cluster.shift.sdc \
	epc_tile.lef=$(BUILD)/epc_tile/views_slow/epc_tile.lef \
	epc_tile_ss.lib=$(BUILD)/epc_tile/views_slow/epc_tile_ss.lib \
	epc_tile_ff.lib=$(BUILD)/epc_tile/views_fast/epc_tile_ff.lib \
	epc_tile.v=$(BUILD)/epc_tile/final/final.v \
	epc_tile_ss.spef=$(BUILD)/epc_tile/views_slow/epc_tile.spef \
	epc_tile_ff.spef=$(BUILD)/epc_tile/views_fast/epc_tile.spef \
	epc_tile.gds=$(BUILD)/epc_tile/final/final.gds \
	epc_tile_spares.txt=$(BUILD)/epc_tile/final/spare_list.txt \
	epc_tile.func.sdc=constraints/epc_tile.func.sdc \
	epc_tile.shift.sdc=constraints/epc_tile.shift.sdc

# The spare lists give each spare cell of a level with its place, tie net
# and clock net, for repairs in metal only.
$(BUILD)/epc_tile/final/spare_list.txt: $(BUILD)/epc_tile/final/final.def scripts/spare_cells.py flow/common/platform.tcl
	python3 scripts/spare_cells.py list --def $< $(addprefix --lef ,$(LAYOUT_CELL_LEFS)) --output $@

$(BUILD)/epc_cluster/final/spare_list.txt: $(BUILD)/epc_cluster/final/final.def scripts/spare_cells.py flow/common/platform.tcl
	python3 scripts/spare_cells.py list --def $< $(addprefix --lef ,$(LAYOUT_CELL_LEFS)) --output $@

.PHONY: views
views: $(foreach file,$(HANDOFF),$(lastword $(subst =, ,$(file))))
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for file in $(HANDOFF); do cp $${file#*=} $(VIEWS)/$${file%%=*} || exit 1; done
	commit=$$(git describe --always --dirty 2>/dev/null || echo unknown); \
	  cd $(VIEWS) && { echo "# commit $$commit"; sha256sum $(foreach file,$(HANDOFF),$(firstword $(subst =, ,$(file)))); } > SHA256SUMS
	ls -l $(VIEWS)

# PICTURES
$(BUILD)/epc_cluster/place/epc_cluster.png: $(BUILD)/epc_cluster/place/epc_cluster.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(epc_cluster_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(BUILD)/epc_cluster/groute/congestion.png: $(BUILD)/epc_cluster/groute/congestion.rpt scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $< $@

# EQUIVALENCE
define equiv_stage
$(BUILD)/$(1)/equiv/inputs.sha: $(2) $$($(1)_RTL) $(BUILD)/$(1)/synth/$(1).v scripts/drop_ports.py FORCE
	@$$(STAMP)

$(BUILD)/$(1)/equiv/passed: $(BUILD)/$(1)/equiv/inputs.sha
	$$(call equiv_command,$(1),$(2))
	touch $$@
endef

$(eval $(call equiv_stage,epc_tile,$(BUILD)/epc_tile/place/epc_tile.v))

# FLOORPLAN AND SCAN CHECK
$(BUILD)/epc_tile/check/inputs.sha: $(BUILD)/epc_tile/place/epc_tile.def $(BUILD)/epc_tile/synth/epc_tile.v \
		scripts/check_floorplan.tcl flow/common/platform.tcl flow/tile/settings.tcl FORCE
	@$(STAMP)

$(BUILD)/epc_tile/check/floorplan.rpt: $(BUILD)/epc_tile/check/inputs.sha
	DESIGN=epc_tile DESIGN_FLOW=tile DEF=$(BUILD)/epc_tile/place/epc_tile.def \
	  NETLIST=$(BUILD)/epc_tile/synth/epc_tile.v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

$(BUILD)/epc_cluster/check/inputs.sha: $(BUILD)/epc_cluster/place/epc_cluster.def $(BUILD)/epc_cluster/synth/epc_cluster.v \
		$(BUILD)/epc_cluster/groute/congestion.rpt scripts/check_cluster_floorplan.tcl flow/common/platform.tcl \
		flow/cluster/settings.tcl FORCE
	@$(STAMP)

$(BUILD)/epc_cluster/check/floorplan.rpt: $(BUILD)/epc_cluster/check/inputs.sha
	DESIGN=epc_cluster DEF=$(BUILD)/epc_cluster/place/epc_cluster.def \
	  NETLIST=$(BUILD)/epc_cluster/synth/epc_cluster.v GUIDES=$(BUILD)/epc_cluster/groute/epc_cluster.guide \
	  MACRO_LEFS="$(epc_cluster_MACRO_LEFS)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_cluster_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

# TARGETS
.PHONY: synth-tile place-tile abstract-tile final-tile ci-tile synth-cluster place-cluster groute-cluster check-cluster \
	cts-cluster final-cluster

synth-tile: $(BUILD)/epc_tile/synth/epc_tile.v

place-tile: $(BUILD)/epc_tile/report/timing.rpt

abstract-tile: $(BUILD)/epc_tile/abstract/epc_tile_ss.lib

final-tile: $(BUILD)/epc_tile/final/final.gds $(BUILD)/epc_tile/final/final.v \
	$(BUILD)/epc_tile/views_slow/epc_tile_ss.lib $(BUILD)/epc_tile/views_fast/epc_tile_ff.lib \
	$(BUILD)/epc_tile/views_typical/epc_tile_tt.lib

ci-tile: place-tile $(BUILD)/epc_tile/equiv/passed $(BUILD)/epc_tile/check/floorplan.rpt

synth-cluster: $(BUILD)/epc_cluster/synth/epc_cluster.v

place-cluster: $(BUILD)/epc_cluster/report/timing.rpt $(BUILD)/epc_cluster/place/epc_cluster.png

groute-cluster: $(BUILD)/epc_cluster/groute/congestion.rpt $(BUILD)/epc_cluster/groute/congestion.png

check-cluster: $(BUILD)/epc_cluster/check/floorplan.rpt

cts-cluster: $(BUILD)/epc_cluster/cts/epc_cluster.odb

final-cluster: $(BUILD)/epc_cluster/final/final.gds $(BUILD)/epc_cluster/final/final.v \
	$(BUILD)/epc_cluster/spef/epc_cluster.spef

# PORT BENCH
# A second bench of the cluster for the rules that the main bench's runs do
# not reach: the SRAM row buffer through other ring accesses and resets, and
# schedules of one to three steps. It runs in the team's simulator here, and
# sign-off runs it as an extra bench beside the main one. Sign-off's faults
# check plants each patch of tests/faults and expects this target to fail.
PORTS_BUILD := $(BUILD)/bench/ports
PORTS_FILES := $(shell sed -e '/^[[:space:]]*$$/d' tests/ports/ports.f)
PORTS_RUNS := test=row_buffer test=short_schedule

.PHONY: bench-ports
bench-ports: tests/ports/ports.f $(PORTS_FILES)
	@mkdir -p $(PORTS_BUILD)
	@failed=0; \
	for run in $(PORTS_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(PORTS_BUILD)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(call ownchecks_sim,-f tests/ports/ports.f,epc_ports_tb,$$args +period_ns=$(BENCH_PERIOD_NS),$$log); \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$run" $$result $$seconds $$log; \
	  [ $$result = PASS ] || grep -m 3 'BENCH FAIL' $$log; \
	done; \
	exit $$failed

# SIGN-OFF IN CI
# The function checks of the cluster's two benches with the planted faults,
# the proofs, the flow of both levels through placement with the tile's
# equivalence check and the floorplan checks, and the early sign-off of both
# levels on their placed designs. Each sign-off run has a folder of its own.
SIGNOFF_CI := $(BUILD)/signoff-ci

.PHONY: ci ci-function ci-early
ci-function:
	python3 model/test_model.py
	python3 model/test_system.py
	$(MAKE) --no-print-directory bench-pair
	$(MAKE) --no-print-directory bench-ports
	signoff run signoff/epc_cluster.toml --only lock,design,bench,mutants,coverage,faults --out $(SIGNOFF_CI)/cluster-function
	signoff run signoff/epc_tile.toml --only lock,design --out $(SIGNOFF_CI)/tile-design

ci-early: ci-tile check-cluster $(BUILD)/epc_tile/views_typical/epc_tile_tt.lib $(BUILD)/epc_tile/views_fast/epc_tile_ff.lib
	signoff run signoff/epc_tile.toml --early $(BUILD)/epc_tile/place/epc_tile.def --out $(SIGNOFF_CI)/tile-early
	signoff run signoff/epc_cluster.toml --early $(BUILD)/epc_cluster/place/epc_cluster.def --out $(SIGNOFF_CI)/cluster-early

ci: ci-function ci-early proof $(if $(ECO),ci-eco)

# PROOFS
# Each script under proof/ proves a property of the RTL with the solver and
# writes its log next to the build's other products.
PROOFS := $(sort $(wildcard proof/*.sh))

.PHONY: proof
proof:
	@mkdir -p $(BUILD)/proof
	@failed=0; \
	for script in $(PROOFS); do \
	  sh $$script $(abspath $(BUILD))/proof/$$(basename $$script .sh).log || failed=1; \
	done; \
	exit $$failed

# MUTANTS OF THE BASE
# make mutant MUTANT=NAME applies tests/mutants/starved/NAME.patch to a
# scratch copy of the sources and runs there the test that tests.txt names
# for it: a bench run, or proof for the proof scripts. The target passes
# when that test fails, and fails when the mutant survives it or the copy
# does not build. MUTANT_TEST=RUN picks another test, and
# MUTANT_DIR=tests/mutants/reset_in_flight the mutants of the held request
# and response. make mutants runs every listed mutant of the folder.
MUTANT_DIR := tests/mutants/starved
MUTANT_NAMES := $(shell awk '!/^#/ && NF {print $$1}' $(MUTANT_DIR)/tests.txt)
MUTANT_TEST ?= $(word 2,$(shell awk '$$1 == "$(MUTANT)"' $(MUTANT_DIR)/tests.txt))
MUTANT_COPY = $(BUILD)/mutants/$(MUTANT)
MUTANT_JOBS := 4

.PHONY: mutant mutants
mutant:
	@[ -f $(MUTANT_DIR)/$(MUTANT).patch ] || { echo "no mutant '$(MUTANT)' in $(MUTANT_DIR)"; exit 1; }
	@[ -n "$(MUTANT_TEST)" ] || { echo "no test for $(MUTANT) in $(MUTANT_DIR)/tests.txt"; exit 1; }
	@rm -rf $(MUTANT_COPY)
	@mkdir -p $(MUTANT_COPY)/tests
	@cp -r rtl tb model proof design.json $(MUTANT_COPY)/
	@cp -r tests/cases $(MUTANT_COPY)/tests/
	@patch -s -p1 -d $(MUTANT_COPY) < $(MUTANT_DIR)/$(MUTANT).patch
	@cd $(MUTANT_COPY) && if [ "$(MUTANT_TEST)" = proof ]; then \
	  ( for script in proof/*.sh; do sh $$script $$PWD/$$(basename $$script .sh).log || exit 1; done ) > test.log 2>&1; \
	  status=$$?; \
	else \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(MUTANT_JOBS) --top-module epc_tb \
	    -Mdir verilator -o epc_tb -f tb/bench.f > build.log 2>&1 \
	    || { tail -20 build.log; echo "MUTANT $(MUTANT): the copy does not build"; exit 1; }; \
	  verilator/epc_tb $$(echo "+$(MUTANT_TEST)" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > test.log 2>&1; \
	  [ "$$(grep -v "^- " test.log | tail -n 1)" = "BENCH PASS" ]; \
	  status=$$?; \
	fi; \
	if [ $$status -eq 0 ]; then echo "MUTANT $(MUTANT) SURVIVED $(MUTANT_TEST)"; exit 1; fi; \
	echo "MUTANT $(MUTANT) CAUGHT by $(MUTANT_TEST): $$(grep -m 1 -e 'BENCH FAIL' -e 'PROOF FAIL' -e 'failed' test.log)"

mutants:
	@failed=0; \
	for name in $(MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory mutant MUTANT=$$name || failed=1; \
	done; \
	exit $$failed

# ECO
# An ECO on a signed-off release is named by ECO=NAME. eco/NAME holds the
# patches rtl.patch, model.patch, bench.patch and cases.patch, which are
# applied to a copy of the base, and registers.txt, the changed registers
# that the cone planner reads. signoff/epc_cluster_NAME.toml signs it off
# with a [frozen] table and the ECO's own targets. The base defines no ECO,
# so none of this is part of make signoff or make ci unless ECO is set.
ECO ?=

ifneq ($(ECO),)
ECO_DIR := eco/$(ECO)
ECO_COPY := $(BUILD)/eco/$(ECO)
ECO_TREE := $(ECO_COPY)/tree
ECO_PATCHES := $(addprefix $(ECO_DIR)/,rtl.patch model.patch bench.patch cases.patch)
ECO_BASE_FILES := $(sort $(shell find rtl tb model proof tests/cases -type f -not -path '*/__pycache__/*') design.json)
ECO_DESIGN := epc_cluster_$(ECO)
ECO_SIGNOFF := signoff/$(ECO_DESIGN).toml

$(ECO_COPY)/inputs.sha: $(ECO_BASE_FILES) $(ECO_PATCHES) scripts/eco_design.py FORCE
	@$(STAMP)

$(ECO_COPY)/design.json: $(ECO_COPY)/inputs.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/tests
	cp -r rtl tb model proof design.json $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_TREE) > $@

.PHONY: eco-copy eco-proof ci-eco
eco-copy: $(ECO_COPY)/design.json

eco-proof: $(ECO_COPY)/design.json
	@failed=0; \
	for script in $(ECO_TREE)/proof/*.sh; do \
	  [ -f $$script ] || continue; \
	  sh $$script $(abspath $(ECO_COPY))/$$(basename $$script .sh).log || failed=1; \
	done; \
	exit $$failed

# The patched copy's model tests and proofs, and the lock, design and bench
# checks of the ECO's configuration.
ci-eco: eco-copy
	python3 $(ECO_TREE)/model/test_model.py
	$(MAKE) --no-print-directory eco-proof
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_CI)/eco-function

# The changed design is the cluster with the patched RTL, laid out by the
# ECO's own stages on the signed-off database.
$(ECO_DESIGN)_TOP := epc_cluster
$(ECO_DESIGN)_RTL := $(addprefix $(ECO_TREE)/,$(epc_cluster_RTL))
$(ECO_DESIGN)_SDC := $(epc_cluster_SDC)
$(ECO_DESIGN)_FLOW := eco
$(ECO_DESIGN)_BLACKBOXES := $(epc_cluster_BLACKBOXES)
$(ECO_DESIGN)_MACRO_LIBS := $(epc_cluster_MACRO_LIBS)
$(ECO_DESIGN)_MACRO_LEFS := $(epc_cluster_MACRO_LEFS)
$(ECO_DESIGN)_HOOKS := $(epc_cluster_HOOKS)
ECO_BUILD := $(BUILD)/$(ECO_DESIGN)
ECO_BASE_ODB := $(BUILD)/epc_cluster/eco/epc_cluster.odb

$($(ECO_DESIGN)_RTL): $(ECO_COPY)/design.json ;

# SYNTHESIS OF THE PATCHED RTL
$(ECO_BUILD)/synth/inputs.sha: $($(ECO_DESIGN)_RTL) $(epc_cluster_SDC) $(epc_cluster_MACRO_LIBS) \
		$(SYNTH_SCRIPT) flow/common/platform.tcl scripts/cell_counts.py FORCE
	@$(STAMP)

$(ECO_BUILD)/synth/epc_cluster.v: $(ECO_BUILD)/synth/inputs.sha
	$(call synth_command,$(ECO_DESIGN))
	python3 scripts/cell_counts.py $@ --max-slvt-share 28 | tee $(@D)/counts.txt

# CONES
# The fan-in cones of the changed registers, cut where a proved net of the
# routed database already carries the same function.
ECO_LIBERTY = $(shell echo 'source flow/common/platform.tcl; puts $$liberty_ss' | tclsh) $(epc_cluster_MACRO_LIBS)

$(ECO_BUILD)/cones/inputs.sha: $(ECO_BUILD)/synth/epc_cluster.v $(BUILD)/epc_cluster/final/final.v \
		$(ECO_DIR)/registers.txt scripts/eco_cones.py $(epc_cluster_MACRO_LIBS) FORCE
	@$(STAMP)

$(ECO_BUILD)/cones/cones.tcl: $(ECO_BUILD)/cones/inputs.sha
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO_BUILD)/synth/epc_cluster.v $(BUILD)/epc_cluster/final/final.v \
	  $(ECO_DIR)/registers.txt $(addprefix --liberty ,$(ECO_LIBERTY)) -o $@ | tee $(@D)/cones.txt

# LAYOUT
# patch copies the cones into the routed database and routes what changed,
# mend repairs limits and both crosstalk bounds on the change, and the
# later stages write the layout and the views as the cluster's own do.
$(eval $(call layout_stage,$(ECO_DESIGN),patch,$(ECO_BASE_ODB),epc_cluster.odb))
$(eval $(call layout_stage,$(ECO_DESIGN),mend,$(ECO_BUILD)/patch/epc_cluster.odb,epc_cluster.odb))
$(eval $(call layout_stage,$(ECO_DESIGN),final,$(ECO_BUILD)/mend/epc_cluster.odb,routed.def))
$(eval $(call layout_stage,$(ECO_DESIGN),spef,$(ECO_BUILD)/mend/epc_cluster.odb,epc_cluster.spef))
$(eval $(call layout_stage,$(ECO_DESIGN),abstract,$(ECO_BUILD)/mend/epc_cluster.odb,epc_cluster.lef))
$(eval $(call layout_stage,$(ECO_DESIGN),views_slow,$(ECO_BUILD)/mend/epc_cluster.odb,epc_cluster_ss.lib))
$(eval $(call layout_stage,$(ECO_DESIGN),views_fast,$(ECO_BUILD)/mend/epc_cluster.odb,epc_cluster_ff.lib))

ECO_STAGES := patch mend final spef abstract views_slow views_fast
$(addprefix $(ECO_BUILD)/,$(addsuffix /inputs.sha,$(ECO_STAGES))): flow/eco/edit.tcl flow/cluster/settings.tcl \
	$(BUILD)/epc_tile/views_slow/epc_tile_ss.lib $(BUILD)/epc_tile/views_slow/epc_tile.lef \
	$(BUILD)/epc_tile/views_fast/epc_tile_ff.lib
$(ECO_BUILD)/patch/inputs.sha: $(ECO_BUILD)/cones/cones.tcl
$(ECO_BUILD)/final/inputs.sha: flow/cluster/final.tcl
$(ECO_BUILD)/spef/inputs.sha: flow/cluster/spef.tcl
$(ECO_BUILD)/abstract/inputs.sha: flow/cluster/abstract.tcl
$(ECO_BUILD)/views_slow/inputs.sha: flow/cluster/views_slow.tcl
$(ECO_BUILD)/views_fast/inputs.sha: flow/cluster/views_fast.tcl
$(ECO_BUILD)/patch/epc_cluster.odb: export ECO_CONES := $(ECO_BUILD)/cones/cones.tcl
$(ECO_BUILD)/mend/epc_cluster.odb: export ECO_ADDED := $(ECO_BUILD)/patch/cells_added.txt
$(ECO_BUILD)/mend/epc_cluster.odb: export ECO_NETS := $(ECO_BUILD)/patch/nets_routed.txt
$(ECO_BUILD)/patch/epc_cluster.odb $(ECO_BUILD)/mend/epc_cluster.odb: export ECO_BASE_BOUNDS := $(dir $(ECO_BASE_ODB))bounds.txt
$(ECO_BUILD)/patch/epc_cluster.odb $(ECO_BUILD)/mend/epc_cluster.odb $(ECO_BUILD)/views_fast/epc_cluster_ff.lib: \
	export MACRO_LIBS_FAST := $(epc_cluster_MACRO_LIBS_FAST)
$(ECO_BUILD)/final/final.v: $(ECO_BUILD)/final/routed.def

# The router rewrites the M1 pin-access patches of nets far from the
# change. A net whose pins are unchanged and whose wiring differs on M1
# alone gets its signed-off wiring back, so the DEF changes only what was
# routed.
$(ECO_BUILD)/final/final.def: $(ECO_BUILD)/final/routed.def $(BUILD)/epc_cluster/final/final.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(BUILD)/epc_cluster/final/final.def $< \
	  --touched $(ECO_BUILD)/patch/nets_routed.txt --touched $(ECO_BUILD)/mend/nets_routed.txt \
	  -o $@ | tee $(@D)/splice.txt

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/final/final.def $(BUILD)/epc_tile/final/final.gds \
		scripts/merge_gds.py flow/common/platform.tcl
	$(cluster_gds_command)

# The ECO's cells over the signed-off layout, for the run records.
$(ECO_BUILD)/final/eco_cells.png: $(ECO_BUILD)/final/final.def $(BUILD)/epc_cluster/final/final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(BUILD)/epc_cluster/final/final.def $< \
	  $(addprefix --lef ,$(filter %.lef,$(TILE_LAYOUT_FILES)) $(epc_cluster_MACRO_LEFS)) -o $@

.PHONY: eco-final
eco-final: eco-copy $(ECO_BUILD)/final/final.gds $(ECO_BUILD)/final/final.v $(ECO_BUILD)/spef/epc_cluster.spef

# OWN CHECKS ON THE ECO
# The project's own checks run on the ECO's netlists, with the patched RTL
# for the reset check, each in folders of its own.
ECO_OWNCHECKS := $(BUILD)/ownchecks_$(ECO)
ECO_OWNCHECK_VARIABLES = OWNCHECKS=$(ECO_OWNCHECKS) LAYOUT_CHECKS=$(ECO_OWNCHECKS)/layout \
	OWNCHECKS_TILE_NETLIST=$(BUILD)/epc_tile/final/final.v OWNCHECKS_CLUSTER_NETLIST=$(ECO_BUILD)/final/final.v \
	LAYOUT_CLUSTER_NETLIST=$(ECO_BUILD)/final/final.v LAYOUT_CLUSTER_DEF=$(ECO_BUILD)/final/final.def \
	LAYOUT_CLUSTER_SPEF=$(ECO_BUILD)/spef/epc_cluster.spef \
	POWER_CLUSTER_NETLIST=$(ECO_BUILD)/final/final.v POWER_CLUSTER_SPEF=$(ECO_BUILD)/spef/epc_cluster.spef \
	OWNCHECKS_RTL_FILES="$($(ECO_DESIGN)_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv"

.PHONY: eco-checks eco-signoff
eco-checks: eco-final
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_OWNCHECK_VARIABLES) || failed=1; \
	done; \
	exit $$failed

eco-signoff: eco-final
	@failed=0; \
	signoff run $(ECO_SIGNOFF) --out $(BUILD)/signoff/$(ECO_DESIGN) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	exit $$failed
endif

# METAL-ONLY ECO
# make metal-eco METAL_ECO=NAME frees spare cells of the routed cluster and
# joins them to design nets as eco/NAME/change.txt says. Only the nets whose
# pins change are routed again, with every other net held, and no cell is
# added, removed, moved or resized. The final DEF, the netlist, the SPEF,
# the abstract and both timing views are drawn from that one database by
# the cluster's own scripts, and the GDS by its merge, with nothing spliced
# after the route. signoff/epc_cluster_NAME.toml signs it off with a
# [frozen] table. None of this is part of make signoff or make ci.
METAL_ECO ?=

ifneq ($(METAL_ECO),)
METAL_ECO_DESIGN := epc_cluster_$(METAL_ECO)
METAL_ECO_BUILD := $(BUILD)/$(METAL_ECO_DESIGN)
METAL_ECO_CHANGE := eco/$(METAL_ECO)/change.txt
METAL_ECO_START := $(BUILD)/epc_cluster/eco/epc_cluster.odb
METAL_ECO_SIGNOFF := signoff/$(METAL_ECO_DESIGN).toml

$(METAL_ECO_DESIGN)_TOP := epc_cluster
$(METAL_ECO_DESIGN)_SDC := $(epc_cluster_SDC)
$(METAL_ECO_DESIGN)_FLOW := cluster
$(METAL_ECO_DESIGN)_MACRO_LIBS := $(epc_cluster_MACRO_LIBS)
$(METAL_ECO_DESIGN)_MACRO_LEFS := $(epc_cluster_MACRO_LEFS)

# The route of the change is the only stage of its own. The stages after it
# are the cluster's.
$(METAL_ECO_BUILD)/metal/inputs.sha: $(METAL_ECO_START) $(METAL_ECO_CHANGE) $(epc_cluster_SDC) $(FLOW_COMMON) \
		flow/cluster/settings.tcl flow/eco/metal.tcl flow/eco/edit.tcl scripts/eco_wiring.py $(WIRING_HOOK) FORCE
	@$(STAMP)

$(METAL_ECO_BUILD)/metal/epc_cluster.odb: $(METAL_ECO_BUILD)/metal/inputs.sha
	$(call layout_command,$(METAL_ECO_DESIGN),metal,$(METAL_ECO_START))

$(METAL_ECO_BUILD)/metal/epc_cluster.odb: $(METAL_ECO_DESIGN)_FLOW := eco
$(METAL_ECO_BUILD)/metal/epc_cluster.odb: export METAL_ECO_CHANGE := $(METAL_ECO_CHANGE)

METAL_ECO_ODB := $(METAL_ECO_BUILD)/metal/epc_cluster.odb
$(eval $(call layout_stage,$(METAL_ECO_DESIGN),final,$(METAL_ECO_ODB),final.def))
$(eval $(call layout_stage,$(METAL_ECO_DESIGN),spef,$(METAL_ECO_ODB),epc_cluster.spef))
$(eval $(call layout_stage,$(METAL_ECO_DESIGN),abstract,$(METAL_ECO_ODB),epc_cluster.lef))
$(eval $(call layout_stage,$(METAL_ECO_DESIGN),views_slow,$(METAL_ECO_ODB),epc_cluster_ss.lib))
$(eval $(call layout_stage,$(METAL_ECO_DESIGN),views_fast,$(METAL_ECO_ODB),epc_cluster_ff.lib))

METAL_ECO_STAGES := metal final spef abstract views_slow views_fast
$(addprefix $(METAL_ECO_BUILD)/,$(addsuffix /inputs.sha,$(METAL_ECO_STAGES))): \
	$(BUILD)/epc_tile/views_slow/epc_tile_ss.lib $(BUILD)/epc_tile/views_slow/epc_tile.lef \
	$(BUILD)/epc_tile/views_fast/epc_tile_ff.lib
$(METAL_ECO_BUILD)/metal/epc_cluster.odb $(METAL_ECO_BUILD)/views_fast/epc_cluster_ff.lib: \
	export MACRO_LIBS_FAST := $(epc_cluster_MACRO_LIBS_FAST)
$(METAL_ECO_BUILD)/final/final.v: $(METAL_ECO_BUILD)/final/final.def

$(METAL_ECO_BUILD)/final/final.gds: $(METAL_ECO_BUILD)/final/final.def $(BUILD)/epc_tile/final/final.gds \
		scripts/merge_gds.py flow/common/platform.tcl
	$(cluster_gds_command)

.PHONY: metal-eco metal-eco-signoff
metal-eco: $(METAL_ECO_BUILD)/final/final.gds $(METAL_ECO_BUILD)/final/final.v \
	$(METAL_ECO_BUILD)/spef/epc_cluster.spef $(METAL_ECO_BUILD)/abstract/epc_cluster.lef \
	$(METAL_ECO_BUILD)/views_slow/epc_cluster_ss.lib $(METAL_ECO_BUILD)/views_fast/epc_cluster_ff.lib

# The checks that a metal-only change can move: the frozen layout, the
# routing, timing and equivalence, each run in a folder of its own.
metal-eco-signoff: metal-eco
	signoff run $(METAL_ECO_SIGNOFF) --only frozen,routing,timing,equiv --out $(BUILD)/signoff-eco-$(METAL_ECO)
endif

# WHOLE SIGN-OFF
# Both levels from a clean checkout to GDS, the whole sign-off of the tile
# and then of the cluster, and the project's own checks on the routed
# netlists. With ECO set, the ECO's layout, sign-off and own checks follow.
# Every step runs even when one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv,
# which later runs are compared with.
OWN_CHECKS := check-scan check-reset-x check-stall-power check-stall-latency \
	check-flat-timing check-crosstalk check-clock-skew check-layout-figures check-spares-tile check-spares-cluster

.PHONY: signoff
signoff: final-tile final-cluster
	@failed=0; \
	signoff run signoff/epc_tile.toml --out $(BUILD)/signoff/epc_tile $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/epc_cluster.toml --out $(BUILD)/signoff/epc_cluster $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check \
	    OWNCHECKS_TILE_NETLIST=$(BUILD)/epc_tile/final/final.v \
	    OWNCHECKS_CLUSTER_NETLIST=$(BUILD)/epc_cluster/final/final.v || failed=1; \
	done; \
	$(if $(ECO),$(MAKE) --no-print-directory eco-signoff || failed=1;) \
	exit $$failed
