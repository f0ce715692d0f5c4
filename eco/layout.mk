include tools/eco.mk

# METAL ECO
# A metal-only change on the final database of the flow. ECO_EDIT changes
# cells and pins, the changed nets are routed on ECO_LAYERS with every other
# wire held, and the result is finished in the flow variant ECO_VARIANT.
ECO_EDIT ?=
ECO_VARIANT ?= eco1
ECO_LAYERS ?= M2-M4
ECO_DIR = $(BUILD)/$(ECO_VARIANT)/eco
ECO_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

METAL_ECO_RUN = rm -rf $(ECO_DIR) $(ECO_RESULTS) && mkdir -p $(ECO_DIR) $(ECO_RESULTS) && \
  export ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_OUT_DIR=$(ECO_DIR) ECO_VARIANT=$(ECO_VARIANT) ECO_LAYERS=$(ECO_LAYERS) \
    ECO_LEFS="$(ECO_LEFS)" ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb && \
  { $(call PNR_SCRIPT_RUN,$(ECO_EDIT),$(ECO_DIR)/patch.log); } && \
  { $(call PNR_SCRIPT_RUN,eco/metal_route.tcl,$(ECO_DIR)/route.log); } && \
  python3 eco/metal_route_check.py $(ECO_DIR) $(ECO_LAYERS) && \
  python3 eco/metal_splice.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed_changes.def \
    $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/eco.def && \
  { $(call PNR_SCRIPT_RUN,eco/metal_load.tcl,$(ECO_DIR)/load.log); } && \
  cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
  cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
  { $(call VARIANT_FINAL_RUN,$(ECO_VARIANT)) > $(ECO_DIR)/final.log 2>&1 \
    || { tail -30 $(ECO_DIR)/final.log; false; }; } && \
  { $(call STAGE_REPORT,../$(ECO_VARIANT)/6_final,../$(ECO_VARIANT)/6_final,$(ECO_VARIANT)); }

.PHONY: metal-eco
metal-eco: final
	@test -n "$(ECO_EDIT)" || { echo "metal-eco: set ECO_EDIT to the script that makes the change"; false; }
	$(call staged,$(ECO_VARIANT),$(PNR_VERSION); echo $(ECO_LAYERS) $(ECO_EDIT),$(STAMPS)/final tools/eco.mk eco/layout.mk $(ECO_EDIT) eco/metal_lib.tcl eco/metal_route.tcl eco/metal_route_check.py eco/metal_splice.py eco/metal_load.tcl,$(ECO_RESULTS)/6_final.gds,$(METAL_ECO_RUN))
