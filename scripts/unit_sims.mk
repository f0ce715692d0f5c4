# CROSSINGS OF UNITS
# Two units joined at their ports, with delays on the crossing between them that the
# constraints allow. UNIT_RTL names the folder of the RTL.
UNIT_RTL ?= rtl
UNIT_RUNS ?= flush read_pointer answer reset_overlap
UNIT_RUN = $(SIM_DIR)/units
CROSSINGS_TCL ?= constraints/crossings.tcl

# Launch and capture skew of clk_core and clk_link (under 60 and 30 ps), as in the constraints' reason
CROSSING_SKEW_PS = 84

# The read pointer's bits are spread by the bound of their path, from its set_max_delay,
# and the skew of the two clocks
read_pointer_bound = $(shell awk '/^set_max_delay/ && /u_ingress\.u_sync_read_ptr/ { \
  for (i = 1; i < NF; i++) if ($$i == "-ignore_clock_latency") print $$(i + 1) }' $(CROSSINGS_TCL) 2>/dev/null)

unit_top_flush = ingress_crossing_tb
unit_top_read_pointer = ingress_crossing_tb
unit_top_answer = csr_crossing_tb
unit_top_reset_overlap = csr_crossing_tb
unit_options_flush = +test=flush
unit_options_read_pointer = +test=read_pointer $(call sim_param,READ_SPREAD_PS,$$(( $(read_pointer_bound) + $(CROSSING_SKEW_PS) )))
unit_options_answer = +test=answer
unit_options_reset_overlap = +test=reset_overlap
unit_rtl_ingress_crossing_tb = buteo_pkg.sv sync_2ff.sv clock_gate.sv sram_regfile.sv ingress.sv beat_fifo.sv
unit_rtl_csr_crossing_tb = sync_2ff.sv clock_gate.sv csr.sv ring_node.sv

.PHONY: check-crossing-units
OWN_CHECKS += check-crossing-units

check-crossing-units:
	@$(call sim_prepare,$(UNIT_RUN)); \
	$(foreach top,ingress_crossing_tb csr_crossing_tb, \
	  { printf '%s\n' $(abspath $(addprefix $(UNIT_RTL)/,$(unit_rtl_$(top)))); cat $(UNIT_RUN)/models.f; \
	    echo $(abspath tb/$(top).sv); } > $(UNIT_RUN)/$(top).f;) \
	bound='$(read_pointer_bound)'; \
	case "$$bound" in \
	  ''|*[!0-9]*) echo "FAIL  read_pointer_bound: no bound of u_ingress.u_sync_read_ptr in $(CROSSINGS_TCL)" > $(UNIT_RUN)/bound.txt;; \
	  *) echo "PASS  read_pointer_bound: $$bound ps in $(CROSSINGS_TCL), bits spread by $$(( $$bound + $(CROSSING_SKEW_PS) )) ps" > $(UNIT_RUN)/bound.txt;; \
	esac; \
	$(foreach run,$(UNIT_RUNS), \
	  $(call sim_run,$(unit_top_$(run)),$(UNIT_RUN)/$(unit_top_$(run)).f,$(unit_options_$(run)) +seed=1,$(UNIT_RUN)/$(run).log);) \
	python3 scripts/sim_judge.py bench --results $(UNIT_RUN)/bound.txt \
	  $(foreach run,$(UNIT_RUNS),--label unit_$(run) --log $(UNIT_RUN)/$(run).log)
