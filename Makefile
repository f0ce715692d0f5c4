TOP := buteo_rte
LANES ?= 4
THREADS ?= 8

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORT_DIR := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

RTL_FILES = rtl/buteo_pkg.sv $(filter-out rtl/buteo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_SDC ?= constraints/flow.sdc
SYNTH_SDC ?= $(FLOW_SDC)

include tools/tools.mk

# STAGE STAMPS
# A stage runs again only when the hash of its inputs differs from the one
# saved at its last successful run. A layout stage hashes its own section of
# flow/config.mk, its scripts and the stamp of the stage before it.
# $(1) stage, $(2) command whose output counts, $(3) input files,
# $(4) result that must exist, $(5) commands of the stage
define staged
	@mkdir -p $(STAMPS)
	@key=$$( { $(2); cat $(3); } | sha256sum | cut -c1-64 ); \
	if [ -e $(4) ] && [ "$$key" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(STAMPS)/$(1) && $(5) && echo $$key > $(STAMPS)/$(1); \
	fi
endef

HASH := \#
config_section = awk '/^$(HASH) [A-Z]+$$/ { section = $$2 } section == "$(1)"' flow/config.mk

.PHONY: all flow synth floorplan place cts route final model signoff clean

all: flow

flow: route

synth:
	$(call staged,synth,echo $(TOP) LANES=$(LANES); $(SYNTH_VERSION),$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(NETLIST),$(SYNTH_RUN))

floorplan: synth
	$(call staged,floorplan,$(PNR_VERSION); $(call config_section,DESIGN); $(call config_section,FLOORPLAN),$(NETLIST) $(FLOW_SDC) tools/tools.mk flow/rc.tcl flow/dont_use.tcl flow/floorplan.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOOR_RUN))

place: floorplan
	$(call staged,place,$(call config_section,PLACE),$(STAMPS)/floorplan flow/report_stage.tcl flow/picture.tcl,$(FLOW_RESULTS)/3_place.odb,$(PLACE_RUN) && $(call STAGE_REPORT,3_place,3_place) && $(PICTURE_RUN))

cts: place
	$(call staged,cts,$(call config_section,CTS),$(STAMPS)/place flow/cts.tcl flow/cts_repair.tcl,$(FLOW_RESULTS)/4_cts.odb,$(CTS_RUN) && $(call STAGE_REPORT,4_cts,4_cts))

route: cts
	$(call staged,route,$(call config_section,ROUTE),$(STAMPS)/cts,$(FLOW_RESULTS)/5_route.odb,$(ROUTE_RUN))

final: route
	$(call staged,final,$(call config_section,FINAL),$(STAMPS)/route,$(FLOW_RESULTS)/6_final.gds,$(FINAL_RUN))

# PICTURES
# OpenROAD draws the DEF that the stage report writes.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_DEF=$(REPORT_DIR)/3_place.def LAYOUT_IMAGE=$(BUILD)/place.png \
  openroad -no_splash -exit flow/picture.tcl > $(REPORT_DIR)/picture.log 2>&1

# PROTOCOL MODELS
model:
	@test -f model/murphi/model.mk || { echo "model: model/murphi/model.mk is missing"; false; }
	$(MAKE) -f model/murphi/model.mk

# SIGN-OFF
SIGNOFF_CHECKS =

signoff: final
	signoff run signoff/$(TOP).toml
	$(SIGNOFF_CHECKS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(REPORT_DIR) $(STAMPS) $(BUILD)/place.png
