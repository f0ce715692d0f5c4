include tools/eco.mk

# METAL REVISION 1
# The ECO starts from release 1.3's final database as the flow rebuilds it.
# Its cells are patched, the changed nets routed with every other wire held,
# and the result finished in the flow variant rev1.
REV1_ECO := $(BUILD)/rev1/eco
REV1_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/rev1
REV1_LOGS := $(FLOW_DIR)/logs/asap7/$(TOP)/rev1
REV1_LAYERS ?= M2-M4
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

REV1_RUN = rm -rf $(REV1_ECO) $(REV1_RESULTS) && mkdir -p $(REV1_ECO) $(REV1_RESULTS) && \
  export ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_OUT_DIR=$(REV1_ECO) ECO_LAYERS=$(REV1_LAYERS) \
    ECO_LEFS="$(ECO_LEFS)" ECO_RESULT=$(REV1_RESULTS)/6_1_fill.odb && \
  $(call PNR_SCRIPT_RUN,eco/metal_eco.tcl,$(REV1_ECO)/patch.log) && \
  $(call PNR_SCRIPT_RUN,eco/metal_route.tcl,$(REV1_ECO)/route.log) && \
  python3 eco/metal_route_check.py $(REV1_ECO) && \
  python3 eco/metal_splice.py $(REV1_ECO)/patched.def $(REV1_ECO)/routed_changes.def \
    $(REV1_ECO)/changed_nets.txt $(REV1_ECO)/eco.def && \
  $(call PNR_SCRIPT_RUN,eco/metal_load.tcl,$(REV1_ECO)/load.log) && \
  cp $(FLOW_RESULTS)/6_1_fill.sdc $(REV1_RESULTS)/6_1_fill.sdc && \
  cp $(FLOW_RESULTS)/5_route.sdc $(REV1_RESULTS)/5_route.sdc && \
  { $(call VARIANT_FINAL_RUN,rev1) > $(REV1_ECO)/final.log 2>&1 \
    || { tail -30 $(REV1_ECO)/final.log; false; }; } && \
  $(call STAGE_REPORT,../rev1/6_final,../rev1/6_final,rev1)

.PHONY: rev1
rev1: final
	$(call staged,rev1,$(PNR_VERSION); echo $(REV1_LAYERS),$(STAMPS)/final tools/eco.mk eco/layout.mk eco/metal_eco.tcl eco/metal_route.tcl eco/metal_route_check.py eco/metal_splice.py eco/metal_load.tcl,$(REV1_RESULTS)/6_final.gds,$(REV1_RUN))

