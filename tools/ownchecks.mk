# SIMULATOR COMMANDS OF THE OWN CHECKS
# Arguments: sources and options, top module, plusargs, log.
OWNCHECKS_SIM_THREADS ?= 4
OWNCHECKS_SIM_SECONDS ?= 3600

ownchecks_sim = timeout $(OWNCHECKS_SIM_SECONDS) poppy sim $(1) --top $(2) --seed 1 \
	--threads $(OWNCHECKS_SIM_THREADS) --build-threads $(OWNCHECKS_SIM_THREADS) $(3) > $(4) 2>&1
ownchecks_include = -I $(1)
ownchecks_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
