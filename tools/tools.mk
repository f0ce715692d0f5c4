# TOOL COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_SDC_DIRS ?= /opt/signoff

SYNTH_VERSION = $(SYNTH_EXE) --version
PNR_VERSION = $(PNR_EXE) --version

# SYNTHESIS
# Settings reach tools/synth.tcl through the environment.
SYNTH_RUN = mkdir -p $(SYNTH_DIR) && \
  SYNTH_TOP=$(TOP) SYNTH_PARAMS="LANES=$(LANES)" SYNTH_FILES="$(RTL_FILES)" \
  SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" FLOW_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_DIR)/synth.log; false; }

# LAYOUT
# The flow's own make runs each stage unconditionally (do- targets), since
# the stamps in the top Makefile already decide what is stale.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  FLOW_SDC=$(CURDIR)/$(FLOW_SDC) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(FLOW_ARGS)

FLOW_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/base

# The synthesized netlist enters the flow as its stage 1 result.
FLOOR_RUN = mkdir -p $(FLOW_RESULTS) && \
  cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
  $(FLOW_MAKE) do-1_synth do-floorplan

PLACE_RUN = $(FLOW_MAKE) do-place
CTS_RUN = $(FLOW_MAKE) do-cts
ROUTE_RUN = $(FLOW_MAKE) do-route
FINAL_RUN = $(FLOW_MAKE) do-finish do-gds

# Timing, utilization and a DEF of one saved stage
STAGE_REPORT = mkdir -p $(REPORT_DIR) && \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_SDC=$(FLOW_RESULTS)/$(2).sdc \
  REPORT_OUT=$(REPORT_DIR)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_EXE) -threads $(THREADS) -exit flow/report_stage.tcl > $(REPORT_DIR)/$(1).log 2>&1 \
  || { tail -30 $(REPORT_DIR)/$(1).log; false; }
