# SIMULATION CHECKS
# Each check prepares its inputs, runs the simulator and leaves the verdict
# to scripts/sim_judge.py, which fails a run that is missing, crashed or
# timed out. Runs go to their own folder below SIM_DIR.
SIM_DIR ?= $(BUILD)/sim
SIM_SEEDS ?= 1 2 3 4 5 6 7 8
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
MACRO_MODELS = models/fakeram_256x128.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v

.PHONY: check-scan-flush check-xprop check-clock-ctrl-rtl check-clock-ctrl-netlist
OWN_CHECKS += check-scan-flush check-xprop check-clock-ctrl-rtl check-clock-ctrl-netlist

# $(call sim_prepare,FOLDER): a clean folder with the cell models and a list
# of every model file (cells and macros)
sim_prepare = rm -rf $(1) && mkdir -p $(1) && \
  python3 scripts/sim_cells.py --platform $(PLATFORM_DIR) --out $(1)/cells > $(1)/cells.log; \
  { printf '%s\n' $(abspath $(MACRO_MODELS)); cat $(1)/cells/cells.f; } > $(1)/models.f

# SCAN FLUSH
# Every chain of the final netlist is traced against the chain report, then
# loaded and unloaded through scan_in and scan_out in shift mode.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_RUN = $(SIM_DIR)/scan

check-scan-flush:
	@$(call sim_prepare,$(SCAN_RUN)); \
	python3 scripts/sim_netlist.py chains --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --models $(SCAN_RUN)/models.f --plusargs $(SCAN_RUN)/plusargs.f --result $(SCAN_RUN)/structure.txt > /dev/null; \
	{ echo $(abspath tb/scan_flush_tb.sv); echo $(abspath $(SCAN_NETLIST)); cat $(SCAN_RUN)/models.f; } > $(SCAN_RUN)/files.f; \
	$(call sim_run,scan_flush_tb,$(SCAN_RUN)/files.f,$(SIM_GATE_OPTIONS) -f $(SCAN_RUN)/plusargs.f +seed=1,$(SCAN_RUN)/flush.log); \
	python3 scripts/sim_judge.py scan --results $(SCAN_RUN)/structure.txt --log $(SCAN_RUN)/flush.log

# UNKNOWNS AFTER RESET
# Four-state run of the RTL and of the final netlist from unknown flops.
XPROP_VIEWS ?= rtl netlist
XPROP_RTL_FILES ?= $(RTL_FILES)
XPROP_NETLIST ?= $(FINAL_NETLIST)
XPROP_RUN = $(SIM_DIR)/xprop
xprop_sources_rtl = $(abspath $(XPROP_RTL_FILES))
xprop_sources_netlist = $(abspath $(XPROP_NETLIST))
xprop_options_netlist = $(SIM_GATE_OPTIONS)

check-xprop:
	@$(call sim_prepare,$(XPROP_RUN)); \
	$(foreach view,$(XPROP_VIEWS), \
	  { printf '%s\n' $(xprop_sources_$(view)); cat $(XPROP_RUN)/models.f; echo $(abspath tb/xprop_tb.sv); } > $(XPROP_RUN)/$(view).f; \
	  $(call sim_run,xprop_tb,$(XPROP_RUN)/$(view).f,$(xprop_options_$(view)) +seed=1,$(XPROP_RUN)/$(view).log);) \
	python3 scripts/sim_judge.py xprop $(foreach view,$(XPROP_VIEWS),--label $(view) --log $(XPROP_RUN)/$(view).log)

# CLOCK CONTROLLERS
# The controller bench runs each controller at its own port period from a
# random start of the controller's flops, once for every seed.
CLOCK_CTRL_RTL ?= rtl/clock_ctrl.sv
CLOCK_CTRL_NETLIST ?= $(FINAL_NETLIST)
CLOCK_RTL_RUN = $(SIM_DIR)/clock_ctrl_rtl
CLOCK_NETLIST_RUN = $(SIM_DIR)/clock_ctrl_netlist
clock_period_core = 0.709
clock_period_link = 1.0

# $(call clock_runs,FOLDER,OPTIONS): both controllers, every seed
clock_runs = $(foreach unit,core link,$(foreach seed,$(SIM_SEEDS), \
  $(call sim_run,clock_ctrl_tb,$(1)/$(unit).f,$(2) $(call sim_random_start,clock_ctrl,$(seed)) \
    +seed=$(seed) +period_ns=$(clock_period_$(unit)),$(1)/$(unit)_$(seed).log);))
clock_judge = python3 scripts/sim_judge.py clock $(3) $(foreach unit,core link,$(foreach seed,$(SIM_SEEDS), \
  --label $(2)_$(unit)_seed$(seed) --log $(1)/$(unit)_$(seed).log))

check-clock-ctrl-rtl:
	@$(call sim_prepare,$(CLOCK_RTL_RUN)); \
	for unit in core link; do \
	  { printf '%s\n' $(abspath tb/clock_ctrl_tb.sv $(CLOCK_CTRL_RTL) rtl/clock_gate.sv rtl/clock_or.sv rtl/sync_2ff.sv); \
	    cat $(CLOCK_RTL_RUN)/cells/cells.f; } > $(CLOCK_RTL_RUN)/$$unit.f; \
	done; \
	$(call clock_runs,$(CLOCK_RTL_RUN),) \
	$(call clock_judge,$(CLOCK_RTL_RUN),rtl)

# The controllers are cut out of the flat netlist as the fan-in of their
# clock OR, back to the ports, and run as a module of the RTL's name.
check-clock-ctrl-netlist:
	@$(call sim_prepare,$(CLOCK_NETLIST_RUN)); \
	for unit in core link; do \
	  python3 scripts/sim_netlist.py controller --netlist $(CLOCK_CTRL_NETLIST) --models $(CLOCK_NETLIST_RUN)/models.f \
	    --instance u_clock_ctrl_$$unit --port-clock clk_$$unit --out $(CLOCK_NETLIST_RUN)/clock_ctrl_$$unit.v \
	    --result $(CLOCK_NETLIST_RUN)/extract_$$unit.txt > /dev/null; \
	  { printf '%s\n' $(abspath tb/clock_ctrl_tb.sv) $(abspath $(CLOCK_NETLIST_RUN))/clock_ctrl_$$unit.v; \
	    cat $(CLOCK_NETLIST_RUN)/cells/cells.f; } > $(CLOCK_NETLIST_RUN)/$$unit.f; \
	done; \
	$(call clock_runs,$(CLOCK_NETLIST_RUN),$(SIM_GATE_OPTIONS)) \
	$(call clock_judge,$(CLOCK_NETLIST_RUN),netlist,--results $(CLOCK_NETLIST_RUN)/extract_core.txt --results $(CLOCK_NETLIST_RUN)/extract_link.txt)
