# SIMULATION CHECKS
# Each check prepares its inputs, runs the simulator and leaves the verdict
# to scripts/sim_judge.py, which fails a run that is missing, crashed or
# timed out. Runs go to their own folder below SIM_DIR.
SIM_DIR ?= $(BUILD)/sim
SIM_SEEDS ?= 1 2 3 4 5 6 7 8
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
MACRO_MODELS = models/fakeram_256x128.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v

.PHONY: check-scan-flush check-xprop check-clock-ctrl-rtl check-clock-ctrl-netlist check-clock-ctrl-timed
OWN_CHECKS += check-scan-flush check-xprop check-clock-ctrl-rtl check-clock-ctrl-netlist check-clock-ctrl-timed

# $(call sim_prepare,FOLDER[,CELL_OPTIONS]): a clean folder with the cell
# models and a list of every model file (cells and macros)
sim_prepare = rm -rf $(1) && mkdir -p $(1) && \
  python3 scripts/sim_cells.py --platform $(PLATFORM_DIR) --out $(1)/cells $(2) > $(1)/cells.log; \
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
# Four-state run of the RTL and of the final netlist from unknown flops, with
# the route tables powered up as tb/route_power_up.sv does.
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
	  { printf '%s\n' $(xprop_sources_$(view)); cat $(XPROP_RUN)/models.f; printf '%s\n' $(abspath tb/route_power_up.sv tb/xprop_tb.sv); } > $(XPROP_RUN)/$(view).f; \
	  $(call sim_run,xprop_tb,$(XPROP_RUN)/$(view).f,$(xprop_options_$(view)) +seed=1,$(XPROP_RUN)/$(view).log);) \
	python3 scripts/sim_judge.py xprop $(foreach view,$(XPROP_VIEWS),--label $(view) --log $(XPROP_RUN)/$(view).log)

# CLOCK CONTROLLERS
# The controller bench runs both clock controllers and the ring clock mux at
# their own port periods, once for every seed. Each run counts pulses at the
# unit's output and at one register clock pin behind it.
CLOCK_CTRL_RTL ?= rtl/clock_ctrl.sv
CLOCK_MUX_RTL ?= rtl/clock_mux_ring.sv
CLOCK_CTRL_NETLIST ?= $(FINAL_NETLIST)
CLOCK_UNITS ?= core link ring
CLOCK_RTL_RUN = $(SIM_DIR)/clock_ctrl_rtl
CLOCK_NETLIST_RUN = $(SIM_DIR)/clock_ctrl_netlist

# Minimum pulse width of the clock trees at SS, in ns
CLOCK_MIN_PULSE = 0.100

clock_period_core = 0.709
clock_period_link = 1.0
clock_period_ring = 4.0
clock_port_core = clk_core
clock_port_link = clk_link
clock_port_ring = clk_ring
clock_instance_core = u_clock_ctrl_core
clock_instance_link = u_clock_ctrl_link
clock_instance_ring = u_clock_mux_ring
clock_rtl_core = tb/clock_unit_ctrl.sv $(CLOCK_CTRL_RTL)
clock_rtl_link = tb/clock_unit_ctrl.sv $(CLOCK_CTRL_RTL)
clock_rtl_ring = tb/clock_unit_ring.sv $(CLOCK_MUX_RTL)
clock_options_ring = +ring
clock_random = $(call sim_random_start,clock_unit,$(seed))

# $(call clock_runs,FOLDER,PREFIX,SEEDS,OPTIONS,RUN_OPTIONS): every unit and
# seed, from the file list FOLDER/UNIT.f to the log FOLDER/PREFIXUNIT_SEED.log.
# RUN_OPTIONS names a variable that is expanded for each run, with unit and
# seed set.
clock_runs = $(foreach unit,$(CLOCK_UNITS),$(foreach seed,$(3), \
  $(call sim_run,clock_ctrl_tb,$(1)/$(unit).f,$(4) $(if $(5),$($(5))) +seed=$(seed) \
    +period_ns=$(clock_period_$(unit)) +min_pulse_ns=$(CLOCK_MIN_PULSE) $(clock_options_$(unit)), \
    $(1)/$(2)$(unit)_$(seed).log);))

# $(call clock_logs,FOLDER,PREFIX,SEEDS,LABEL_PREFIX): the judge's labels and logs
clock_logs = $(foreach unit,$(CLOCK_UNITS),$(foreach seed,$(3), \
  --label $(4)$(unit)_seed$(seed) --log $(1)/$(2)$(unit)_$(seed).log))

# $(call clock_extract,FOLDER): each unit cut out of the flat netlist as the
# fan-in of its clock OR, back to the ports, with the buffers from the OR to
# one register clock pin, as a module of the bench's name
clock_extract = $(foreach unit,$(CLOCK_UNITS), \
  python3 scripts/sim_netlist.py controller --netlist $(CLOCK_CTRL_NETLIST) --models $(1)/models.f \
    --instance $(clock_instance_$(unit)) --port-clock $(clock_port_$(unit)) --out $(1)/clock_unit_$(unit).v \
    --result $(1)/extract_$(unit).txt > /dev/null; \
  { printf '%s\n' $(abspath tb/clock_ctrl_tb.sv) $(abspath $(1))/clock_unit_$(unit).v; \
    cat $(1)/cells/cells.f; } > $(1)/$(unit).f;)
clock_extract_results = $(foreach unit,$(CLOCK_UNITS),--results $(1)/extract_$(unit).txt)

check-clock-ctrl-rtl:
	@$(call sim_prepare,$(CLOCK_RTL_RUN)); \
	$(foreach unit,$(CLOCK_UNITS), \
	  { printf '%s\n' $(abspath tb/clock_ctrl_tb.sv $(clock_rtl_$(unit)) rtl/clock_gate.sv rtl/clock_or.sv rtl/sync_2ff.sv); \
	    cat $(CLOCK_RTL_RUN)/cells/cells.f; } > $(CLOCK_RTL_RUN)/$(unit).f;) \
	$(call clock_runs,$(CLOCK_RTL_RUN),,$(SIM_SEEDS),,clock_random) \
	python3 scripts/sim_judge.py clock $(call clock_logs,$(CLOCK_RTL_RUN),,$(SIM_SEEDS),rtl_)

check-clock-ctrl-netlist:
	@$(call sim_prepare,$(CLOCK_NETLIST_RUN)); \
	$(call clock_extract,$(CLOCK_NETLIST_RUN)) \
	$(call clock_runs,$(CLOCK_NETLIST_RUN),,$(SIM_SEEDS),$(SIM_GATE_OPTIONS),clock_random) \
	python3 scripts/sim_judge.py clock $(call clock_extract_results,$(CLOCK_NETLIST_RUN)) \
	  $(call clock_logs,$(CLOCK_NETLIST_RUN),,$(SIM_SEEDS),netlist_)

# DELAYS OF THE ROUTED LAYOUT
# The cuts run with the cell and wire delays of the routed layout at SS (the
# late values) and at FF (the early values). The timer writes them as SDF
# from the netlist and the extracted parasitics, and each cut takes its own
# cells' share. An SDF given as CLOCK_SDF_SS or CLOCK_SDF_FF is used as it
# is. Each seed draws the start state of the cells and moves the phases of
# the sweeps.
CLOCK_TIMED_RUN = $(SIM_DIR)/clock_ctrl_timed
CLOCK_CTRL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_CORNERS ?= SS FF
CLOCK_TIMED_SEEDS ?= 1 2
clock_sdf = $(or $(CLOCK_SDF_$(1)),$(CLOCK_TIMED_RUN)/buteo_rte_$(1).sdf)
clock_delay_SS = max
clock_delay_FF = min
clock_delays = $(call sim_delays,clock_ctrl_tb.dut,$(CLOCK_TIMED_RUN)/$(corner)_$(unit).sdf,$(clock_delay_$(corner))) \
  $(call sim_random_cells,$(seed))

# The controller flops see the port clock through its tree, up to 0.34 ns
# after the pin at SS, so an input change up to 0.3 ns from a port rise may
# be taken one rise off. A phase may lose 50 ps to the different rise and
# fall delays of the cells from the pin to the register. The clock nets are
# unknown until the first edge has passed the tree, so a scan_en pulse in
# functional mode clears the pulse counters first.
CLOCK_TIMED_OPTIONS = +edge_window_ns=0.3 +phase_allowance_ns=0.050 +clear_start

check-clock-ctrl-timed:
	@$(call sim_prepare,$(CLOCK_TIMED_RUN),--clock-to-q 0); \
	$(call clock_extract,$(CLOCK_TIMED_RUN)) \
	$(foreach corner,$(CLOCK_CORNERS), \
	  $(if $(CLOCK_SDF_$(corner)),, \
	    SDF_LIBS="$(call corner_libs,$(corner))" SDF_NETLIST=$(CLOCK_CTRL_NETLIST) SDF_SPEF=$(CLOCK_CTRL_SPEF) \
	    SDF_OUT=$(call clock_sdf,$(corner)) sta -no_splash -exit scripts/clock_sdf.tcl > $(CLOCK_TIMED_RUN)/sdf_$(corner).log 2>&1;) \
	  $(foreach unit,$(CLOCK_UNITS), \
	    python3 scripts/sim_netlist.py sdf --cut $(CLOCK_TIMED_RUN)/clock_unit_$(unit).v --sdf $(call clock_sdf,$(corner)) \
	      --port-clock $(clock_port_$(unit)) --name $(corner)_$(unit) --out $(CLOCK_TIMED_RUN)/$(corner)_$(unit).sdf \
	      --result $(CLOCK_TIMED_RUN)/delays_$(corner)_$(unit).txt > /dev/null;) \
	  $(call clock_runs,$(CLOCK_TIMED_RUN),$(corner)_,$(CLOCK_TIMED_SEEDS),$(CLOCK_TIMED_OPTIONS),clock_delays)) \
	python3 scripts/sim_judge.py clock $(call clock_extract_results,$(CLOCK_TIMED_RUN)) \
	  $(foreach corner,$(CLOCK_CORNERS),$(foreach unit,$(CLOCK_UNITS),--results $(CLOCK_TIMED_RUN)/delays_$(corner)_$(unit).txt) \
	    $(call clock_logs,$(CLOCK_TIMED_RUN),$(corner)_,$(CLOCK_TIMED_SEEDS),timed_$(corner)_))
