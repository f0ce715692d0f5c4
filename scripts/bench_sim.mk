# BENCH IN FOUR STATES
# Every run of the bench that design.json lists, on the RTL in the four-state
# simulator, with the route tables powered up as tb/route_power_up.sv does.
# A run passes when the simulator exits 0 and the bench ends in BENCH PASS.
comma := ,
BENCH_RUN = $(SIM_DIR)/bench
BENCH_RTL_FILES ?= $(RTL_FILES)
BENCH_DESIGN ?= design.json
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_POWER_UP ?= tb/route_power_up.sv

# Each run is its plusargs joined by commas, as the sign-off command names it.
BENCH_RUNS ?= $(shell python3 -c 'import json; [print(",".join(p.split())) for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]')
bench_name = $(subst =,_,$(subst $(comma),_,$(subst +,,$(1))))

.PHONY: check-bench-xprop
OWN_CHECKS += check-bench-xprop

check-bench-xprop:
	@$(call sim_prepare,$(BENCH_RUN)); \
	{ printf '%s\n' $(abspath $(BENCH_RTL_FILES)); cat $(BENCH_RUN)/models.f; \
	  printf '%s\n' $(abspath $(BENCH_FILES) $(BENCH_POWER_UP)); } > $(BENCH_RUN)/files.f; \
	$(foreach run,$(BENCH_RUNS), \
	  $(call sim_run,$(BENCH_TOP),$(BENCH_RUN)/files.f,$(subst $(comma), ,$(run)),$(BENCH_RUN)/$(call bench_name,$(run)).log);) \
	python3 scripts/sim_judge.py bench $(foreach run,$(BENCH_RUNS),--label $(call bench_name,$(run)) --log $(BENCH_RUN)/$(call bench_name,$(run)).log)
