BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
BENCH_PERIOD_NS := 1.111
BENCH_FILES := $(shell sed -e '/^[[:space:]]*$$/d' tb/bench.f)
BENCH_CASES := $(shell find tests/cases -name '*.hex' 2>/dev/null)

# RUNS
# One entry per run; a comma separates the plusargs of one run.
BENCH_RUNS := test=workload test=dr1 test=reload test=bypass test=coverage test=step_reset \
	test=ring_reset test=ring test=random,seed=1 test=random,seed=2 test=starved \
	test=reset_in_flight


# CASES
.PHONY: bench-cases bench-model
bench-cases:
	python3 model/gen_cases.py

bench-model:
	python3 model/test_model.py
	python3 model/test_system.py

# VERILATOR BUILD
$(BENCH_BUILD)/verilator/epc_tb: tb/bench.f $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module epc_tb \
	  -Mdir $(@D) -o epc_tb -f tb/bench.f > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# VERILATOR RUNS
.PHONY: bench
bench: $(BENCH_BUILD)/verilator/epc_tb $(BENCH_CASES)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_BUILD)/verilator/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$run" $$result $$seconds $$log; \
	  [ $$result = PASS ] || grep -m 3 'BENCH FAIL' $$log; \
	done; \
	exit $$failed

# PAIR BENCH
# Each two-cluster case loads its programs once and runs every seed and
# link delay after a step reset of its own.
PAIR_FILES := $(shell sed -e '/^[[:space:]]*$$/d' tb/pair.f)
PAIR_CASES = $(sort $(notdir $(wildcard tests/cases/pair_*)))
PAIR_SEEDS := 2
PAIR_LINKS := 025

$(BENCH_BUILD)/verilator_pair/epc_pair_tb: tb/pair.f $(PAIR_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module epc_pair_tb \
	  -Mdir $(@D) -o epc_pair_tb -f tb/pair.f > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

.PHONY: bench-pair
bench-pair: $(BENCH_BUILD)/verilator_pair/epc_pair_tb $(BENCH_CASES)
	@[ -n "$(PAIR_CASES)" ] || { echo "no pair cases under tests/cases"; exit 1; }
	@failed=0; \
	for case in $(PAIR_CASES); do \
	  log=$(BENCH_BUILD)/verilator_pair/$$case.log; \
	  start=$$(date +%s.%N); \
	  $< +case=$$case +seeds=$(PAIR_SEEDS) +links=$(PAIR_LINKS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$case" $$result $$seconds $$log; \
	  grep '^run ' $$log | sed 's/^/  /'; \
	  [ $$result = PASS ] || grep -m 3 'BENCH FAIL' $$log; \
	done; \
	exit $$failed
