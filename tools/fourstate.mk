ifndef BENCH_RUNS
include tb/bench.mk
endif

# POPPY RUNS
# Four-state runs of every bench entry, with the simulator's own seed.
POPPY_SEED ?= 1

.PHONY: bench-poppy
bench-poppy: $(BENCH_CASES)
	@mkdir -p $(BENCH_BUILD)/poppy
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_BUILD)/poppy/$$(echo $$run | tr '=,' '_-').log; \
	  poppy sim -f tb/bench.f --top epc_tb --seed $(POPPY_SEED) --threads 4 \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-24s %s  %s\n' "$$run" $$result $$log; \
	  [ $$result = PASS ] || grep -m 3 -e 'BENCH FAIL' -e 'rror' $$log; \
	done; \
	exit $$failed
