# SIMULATOR COMMANDS OF THE OWN CHECKS
# Arguments: sources and options, top module, plusargs, log.
OWNCHECKS_SIM_THREADS ?= 4
OWNCHECKS_SIM_SECONDS ?= 3600

ownchecks_sim = timeout $(OWNCHECKS_SIM_SECONDS) poppy sim $(1) --top $(2) --seed 1 \
	--threads $(OWNCHECKS_SIM_THREADS) --build-threads $(OWNCHECKS_SIM_THREADS) $(3) > $(4) 2>&1
ownchecks_include = -I $(1)
ownchecks_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# The simulator takes the start of the activity in ticks of the finest
# precision, which is 1 ps in these benches, so a start in ns is scaled.
ownchecks_activity_ns = --activity $(1) --activity-scope $(2) --activity-from $$(awk -v ns=$(3) 'BEGIN {printf "%d", ns * 1000}')

# LAYOUT DATABASE QUERIES
# Arguments: script, log.
layout_query = timeout $(LAYOUT_SESSION_SECONDS) laypnr -no_init -no_splash -threads 1 -exit $(1) > $(2) 2>&1
