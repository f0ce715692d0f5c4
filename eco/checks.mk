# OWN CHECKS OF A METAL ECO
# ECO_CHECK_VARS retarget the own checks to the ECO's layout and to the
# sign-off run of its configuration. Checks of the base layers (floorplan,
# hold buffers) read the stages of the release, which the ECO keeps.
ECO_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_$(ECO_VARIANT)
ECO_TIMING = $(BUILD)/$(ECO_VARIANT)/timing
ECO_CHECK_VARS = \
  FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
  FINAL_DEF=$(ECO_RESULTS)/6_final.def \
  FINAL_SPEF=$(ECO_RESULTS)/6_final.spef \
  CLOCK_CTRL_SPEF=$(ECO_RESULTS)/6_final.spef \
  VIEWS_SRC=$(ECO_RESULTS) \
  SIGNOFF_RUN=$(ECO_SIGNOFF) \
  NEED_SPEF=$(ECO_SIGNOFF)/parasitics/FF.spef \
  PICTURE_DEF=$(REPORT_DIR)/$(ECO_VARIANT).def \
  EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v \
  EQUIV_DIR=$(BUILD)/$(ECO_VARIANT)/equiv

# NEW PATHS ON SIGN-OFF'S PARASITICS
# The ECO's timing session reads the sign-off run's extraction of each
# corner, one mode and corner a session, and times the ends of the new
# paths. Each end must meet, and lie within 2 ps of the sign-off run's own
# slack for it.
ECO_TIMING_MODES = func shift capture
ECO_TIMING_CORNERS = SS FF
ECO_TIMING_LIMIT ?= 2.0

.PHONY: check-eco-timing

check-eco-timing:
	@rm -rf $(ECO_TIMING) && mkdir -p $(ECO_TIMING) $(REPORT_DIR)
	@$(foreach mode,$(ECO_TIMING_MODES),$(foreach corner,$(ECO_TIMING_CORNERS), \
	  $(call ECO_TIMING_RUN,$(ECO_RESULTS)/6_final.odb,$(corner),$(call corner_libs,$(corner)),$(ECO_SIGNOFF)/parasitics/$(corner).spef,constraints/$(mode).sdc,$(ECO_DIR)/new_ends.txt,$(ECO_TIMING)/$(mode)_$(corner).rpt,$(ECO_TIMING)/$(mode)_$(corner).log);)) true
	@$(call judged,$(REPORT_DIR)/eco_timing.rpt,python3 eco/timing_compare.py --ends $(ECO_DIR)/new_ends.txt \
	  --sessions $(ECO_TIMING) --signoff $(ECO_SIGNOFF)/timing --limit $(ECO_TIMING_LIMIT) \
	  $(foreach mode,$(ECO_TIMING_MODES),--mode $(mode)) $(foreach corner,$(ECO_TIMING_CORNERS),--corner $(corner)))
