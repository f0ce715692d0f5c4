# OWN CHECKS OF METAL REVISION 1
# The own checks read the ECO's layout, its netlist, the patched sources and
# the sign-off run of the ECO's configuration. Checks of the base layers
# (floorplan, hold buffers) read release 1.3's stages, which the ECO keeps.
REV1_SIGNOFF := $(BUILD)/signoff/$(TOP)_rev1
REV1_TIMING := $(BUILD)/rev1/timing
REV1_CHECK_VARS = \
  FINAL_NETLIST=$(REV1_RESULTS)/6_final.v \
  FINAL_DEF=$(REV1_RESULTS)/6_final.def \
  FINAL_SPEF=$(REV1_RESULTS)/6_final.spef \
  CLOCK_CTRL_SPEF=$(REV1_RESULTS)/6_final.spef \
  VIEWS_SRC=$(REV1_RESULTS) \
  SIGNOFF_RUN=$(REV1_SIGNOFF) \
  NEED_SPEF=$(REV1_SIGNOFF)/parasitics/FF.spef \
  PICTURE_DEF=$(REPORT_DIR)/rev1.def \
  BENCH_DESIGN=$(REV1_SRC)/design.json \
  BENCH_RTL_FILES="$(addprefix $(REV1_SRC)/,$(RTL_FILES))" \
  XPROP_RTL_FILES="$(addprefix $(REV1_SRC)/,$(RTL_FILES))" \
  RESET_PINS_FILES="$(addprefix $(REV1_SRC)/,$(RTL_FILES) model/buteo_model.sv tb/buteo_rte_tb.sv)"

# NEW PATHS ON SIGN-OFF'S PARASITICS
# The ECO's timing session reads the sign-off run's extraction of each
# corner, one mode and corner a session, and times the ends of the new
# paths. Each end must meet, and lie within 2 ps of the sign-off run's own
# slack for it.
REV1_TIMING_MODES = func shift capture
REV1_TIMING_CORNERS = SS FF
REV1_TIMING_LIMIT ?= 2.0

.PHONY: check-eco-timing
OWN_CHECKS += rev1-equiv rev1-formal check-eco-timing

check-eco-timing:
	@rm -rf $(REV1_TIMING) && mkdir -p $(REV1_TIMING) $(REPORT_DIR)
	@$(foreach mode,$(REV1_TIMING_MODES),$(foreach corner,$(REV1_TIMING_CORNERS), \
	  $(call ECO_TIMING_RUN,$(REV1_RESULTS)/6_final.odb,$(corner),$(call corner_libs,$(corner)),$(REV1_SIGNOFF)/parasitics/$(corner).spef,constraints/$(mode).sdc,$(REV1_ECO)/new_ends.txt,$(REV1_TIMING)/$(mode)_$(corner).rpt,$(REV1_TIMING)/$(mode)_$(corner).log);)) true
	@$(call judged,$(REPORT_DIR)/eco_timing.rpt,python3 eco/timing_compare.py --ends $(REV1_ECO)/new_ends.txt \
	  --sessions $(REV1_TIMING) --signoff $(REV1_SIGNOFF)/timing --limit $(REV1_TIMING_LIMIT) \
	  $(foreach mode,$(REV1_TIMING_MODES),--mode $(mode)) $(foreach corner,$(REV1_TIMING_CORNERS),--corner $(corner)))
