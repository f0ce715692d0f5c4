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

# BENCH AT TWO OR THREE LANES
# Every run of the bench on the RTL at BENCH_LANES lanes. The bench never sets LANES: a
# library configuration gives the design's instance its parameter, and the bench reads
# the lane count from ID. A run that reports another lane count fails, since a rule that
# matches no instance leaves the default.
BENCH_LANES ?= 2
BENCH_LANES_INSTANCE ?= $(BENCH_TOP).dut
BENCH_LANES_RUN = $(SIM_DIR)/bench_lanes$(BENCH_LANES)

.PHONY: check-bench-lanes
OWN_CHECKS += check-bench-lanes

check-bench-lanes:
	@$(call sim_prepare,$(BENCH_LANES_RUN)); \
	printf 'config bench_lanes;\n  design $(BENCH_TOP);\n  instance $(BENCH_LANES_INSTANCE) use $(HASH)(.LANES($(BENCH_LANES)));\nendconfig\n' \
	  > $(BENCH_LANES_RUN)/lanes.sv; \
	{ printf '%s\n' $(abspath $(BENCH_RTL_FILES)); cat $(BENCH_LANES_RUN)/models.f; \
	  printf '%s\n' $(abspath $(BENCH_FILES) $(BENCH_POWER_UP) $(BENCH_LANES_RUN)/lanes.sv); } > $(BENCH_LANES_RUN)/files.f; \
	$(foreach run,$(BENCH_RUNS), \
	  $(call sim_run,bench_lanes,$(BENCH_LANES_RUN)/files.f,$(subst $(comma), ,$(run)),$(BENCH_LANES_RUN)/$(call bench_name,$(run)).log);) \
	for log in $(foreach run,$(BENCH_RUNS),$(BENCH_LANES_RUN)/$(call bench_name,$(run)).log); do \
	  grep -q '^RUN .*, LANES $(BENCH_LANES),' $$log 2>/dev/null || \
	    echo "FAIL  lanes$(BENCH_LANES)_count: $$log does not report LANES $(BENCH_LANES)" >> $(BENCH_LANES_RUN)/count.txt; \
	done; \
	test -s $(BENCH_LANES_RUN)/count.txt || echo "PASS  lanes$(BENCH_LANES)_count: every run reports LANES $(BENCH_LANES)" > $(BENCH_LANES_RUN)/count.txt; \
	python3 scripts/sim_judge.py bench --results $(BENCH_LANES_RUN)/count.txt \
	  $(foreach run,$(BENCH_RUNS),--label lanes$(BENCH_LANES)_$(call bench_name,$(run)) --log $(BENCH_LANES_RUN)/$(call bench_name,$(run)).log)
