# TOOL COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_SDC_DIRS ?= /opt/signoff

SYNTH_VERSION = $(SYNTH_EXE) --version
PNR_VERSION = $(PNR_EXE) --version

include tools/sim.mk

# A parameter of the simulated top: $(1) name, $(2) value
sim_param = -G $(1)=$(2)

# SYNTHESIS
# Settings reach tools/synth.tcl through the environment. $(1) RTL files,
# $(2) output folder
synth_run = mkdir -p $(2) && \
  SYNTH_TOP=$(TOP) SYNTH_PARAMS="LANES=$(LANES)" SYNTH_FILES="$(1)" \
  SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" FLOW_SDC=$(FLOW_SDC) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -30 $(2)/synth.log; false; }
SYNTH_RUN = $(call synth_run,$(RTL_FILES),$(SYNTH_DIR))

# LAYOUT
# The flow's own make runs each stage unconditionally (do- targets), since
# the stamps in the top Makefile already decide what is stale.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  FLOW_SDC=$(CURDIR)/$(FLOW_SDC) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(FLOW_ARGS)

FLOW_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/base

# Options of laypnr's clock tree builder that flow/config.mk puts in
# CTS_ARGS: the bound on skew (40 ps), copies of clock gates, and the slew
# that the leaves aim at on register clock pins (45 ps).
FLOW_MAKE += CTS_TOOL_ARGS="-max_skew 40 -clone_clock_gates -max_slew 45"

# Options of laypnr's timing repair that the flow's repair steps take from
# this hook, sourced after the tree and before global routing.
FLOW_MAKE += REPAIR_TOOL_TCL=$(CURDIR)/tools/repair_hook.tcl

# The synthesized netlist enters the flow as its stage 1 result.
FLOOR_RUN = mkdir -p $(FLOW_RESULTS) && \
  cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
  $(FLOW_MAKE) do-1_synth do-floorplan

FLOW_LOGS = $(FLOW_DIR)/logs/asap7/$(TOP)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/base

PLACE_RUN = $(FLOW_MAKE) do-place
CTS_RUN = $(FLOW_MAKE) do-cts
GRT_RUN = $(FLOW_MAKE) do-5_1_grt
ROUTE_RUN = $(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_RUN = $(FLOW_MAKE) do-finish do-gds

# The routed ECO runs in the flow's own make, which gives the script the
# flow's settings in the environment. The flow's routed result is taken away
# first, so that only a finished ECO leaves one.
ECO_RUN = rm -f $(FLOW_RESULTS)/5_route.odb && \
  ECO_IN=$(CURDIR)/$(FLOW_RESULTS)/5_3_fillcell.odb ECO_SDC=$(CURDIR)/$(FLOW_RESULTS)/5_route.sdc \
  ECO_OUT=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb ECO_REPORTS=$(CURDIR)/$(FLOW_REPORTS) \
  ECO_REPAIR=$(CURDIR)/tools/eco_repair.tcl \
  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null 2>&1 && \
  test -s $(FLOW_RESULTS)/5_route.odb \
  || { tail -30 $(FLOW_LOGS)/5_4_eco.log; false; }

# Timing, utilization and a DEF of one saved stage: $(1) database, $(2)
# constraints, $(3) name of the report if it is not the database's
STAGE_REPORT = mkdir -p $(REPORT_DIR) && \
  STAGE_DB=$(FLOW_RESULTS)/$(1).odb STAGE_SDC=$(FLOW_RESULTS)/$(2).sdc \
  REPORT_OUT=$(REPORT_DIR)/$(or $(3),$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_EXE) -threads $(THREADS) -exit flow/report_stage.tcl > $(REPORT_DIR)/$(or $(3),$(1)).log 2>&1 \
  || { tail -30 $(REPORT_DIR)/$(or $(3),$(1)).log; false; }

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through links, so
# it runs in build/equiv with its inputs in build/equiv/in. The RTL has no
# scan chains: scan_en is held at 0, and scan_out is taken off the reference,
# the netlists and the synthesis stages. test_mode stays free, so its reset
# and clock paths are compared too. Macros are compared at their pins.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST = $(REPORT_DIR)/5_route.v
EQUIV_WALL ?= 900
EQUIV_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz)
EQUIV_MACROS = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64

# The proof takes three jobs. The first proves the RTL against a copy of the
# routed netlist in which each clock gate that the layout's repair cloned is
# folded back into its original. In one job the clones, which may power up
# unlike their originals, leave the search without a relation. The second
# proves the folded copy against a copy that keeps the clones but moves each
# clone's enable pins onto its original's nets, because the tool does not
# pair a clone whose enable logic the repair built a second time. The third
# proves that copy against the routed netlist register by register. Exit 2
# from the second or third job stays open while signoff/pending lists
# equiv.clones; any other failure, and a listed row that is proven, fail.
define EQUIV_COMMON
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))',)]
clock: ['clk_core', 'clk_link', 'clk_ring', 'scan_clk']
# * the RTL has no scan chains, so the scan flops are compared in functional mode
constants: {scan_en: 0}
budget_wall_s: $(EQUIV_WALL)
budget_rss_gb: 9
threads: $(THREADS)
endef

define EQUIV_RTL_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/folded.v', 'in/ref.v.boxes']
$(EQUIV_COMMON)
# * four asynchronous clocks, so glitches and crossings are left to timing sign-off
control_rule: off
# * registers pair by behaviour, since the reference holds them as unnamed words
mode: replace
# * the reference is made of word cells
coarse_cells: true
# * replay reads its three-entry prefetch buffer at index 3 (x), which its reset read pointer never reaches
golden_x: dont_care
hints: ['in/stages']
report_json: 'rtl.json'
log_file: 'rtl.log'
endef

define EQUIV_CLONE_JOB
input_paths:
  - ['in/folded.v', 'in/ref.v.boxes']
  - ['in/shared.v', 'in/ref.v.boxes']
$(EQUIV_COMMON)
registers: paired
# * the repair split the loads of clock gates over copies with the original's enable and clock
cloned_gates: allow
report_json: 'clones.json'
log_file: 'clones.log'
endef

define EQUIV_ENABLE_JOB
input_paths:
  - ['in/shared.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
$(EQUIV_COMMON)
registers: paired
report_json: 'enables.json'
log_file: 'enables.log'
endef
export EQUIV_RTL_JOB EQUIV_CLONE_JOB EQUIV_ENABLE_JOB

# $(1) RTL files, $(2) folder of the macros' models, $(3) netlist, $(4)
# synthesis stages of the RTL, $(5) folder of the run, $(6) map of the spare
# flops that hold RTL registers, if any
equiv_run = rm -rf $(5) && mkdir -p $(5)/in && \
  $(SYNTH_EXE) ref --top $(TOP) -G LANES=$(LANES) \
    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
    $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) \
    --remove-port scan_out -o $(5)/in/ref.v \
    $(1) $(foreach macro,$(EQUIV_MACROS),$(2)/$(macro).v) > $(5)/ref.log 2>&1 && \
  python3 tools/equiv_netlist.py $(call equiv_renames,$(4),$(6)) $(3) $(5)/in/net.v scan_out && \
  python3 tools/equiv_netlist.py $(call equiv_renames,$(4),$(6)) --fold-clones $(3) $(5)/in/folded.v scan_out && \
  python3 tools/equiv_netlist.py $(call equiv_renames,$(4),$(6)) --share-enables $(3) $(5)/in/shared.v scan_out && \
  python3 tools/equiv_netlist.py --boxes $(5)/in/ref.v.boxes \
    $(4) $(5)/in/stages scan_out && \
  printf '%s\n' "$$EQUIV_RTL_JOB" | sed -e 's/,]/]/' > $(5)/rtl.yaml && \
  printf '%s\n' "$$EQUIV_CLONE_JOB" | sed -e 's/,]/]/' > $(5)/clones.yaml && \
  printf '%s\n' "$$EQUIV_ENABLE_JOB" | sed -e 's/,]/]/' > $(5)/enables.yaml && \
  cd $(5) && eqcheck --config rtl.yaml && \
  { eqcheck --config clones.yaml; clones=$$?; \
    eqcheck --config enables.yaml; enables=$$?; \
    listed=$$(grep -c '^equiv.clones ' $(CURDIR)/signoff/pending); \
    case $$clones$$enables$$listed in \
      000) echo "PASS  equiv.clones: the routed netlist equals its copy with the clones folded";; \
      00*) echo "FAIL  equiv.clones: proven, but listed as pending: remove the row"; false;; \
      02[1-9]|20[1-9]|22[1-9]) echo "OPEN  equiv.clones: no answer (exit $$clones and $$enables), listed in signoff/pending";; \
      *) echo "FAIL  equiv.clones: eqcheck exit $$clones and $$enables"; false;; \
    esac; }
equiv_renames = $(if $(2),--rename-registers $(2) --ladder $(1)/ladder.txt)

EQUIV_RUN = $(call equiv_run,$(RTL_FILES),models,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR))

# HAND-OFF VIEWS
# The abstract and both netlists from the routed database: $(1) database,
# $(2) folder, $(3) log
VIEWS_LAYOUT_RUN = VIEWS_DB=$(1) VIEWS_DIR=$(2) VIEWS_TOP=$(TOP) \
  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit scripts/views_layout.tcl > $(3) 2>&1 \
  || { tail -20 $(3); false; }

# A timing model at one corner: $(1) database, $(2) SPEF, $(3) constraints,
# $(4) libraries of the corner, $(5) library name, $(6) Liberty file, $(7) log
VIEWS_MODEL_RUN = VIEWS_DB=$(1) VIEWS_SPEF=$(2) VIEWS_SDC=$(3) VIEWS_LIBS="$(4)" \
  VIEWS_LIBRARY=$(5) VIEWS_TOP=$(TOP) VIEWS_OUT=$(6) \
  $(PNR_EXE) -threads $(VIEWS_THREADS) -exit scripts/views_model.tcl > $(7) 2>&1 \
  || { tail -20 $(7); false; }

# HOLD BUFFER CENSUS
# $(1) database, $(2) class table, $(3) chain list, $(4) log
HOLD_CENSUS_RUN = CENSUS_DB=$(1) CENSUS_OUT=$(2) CENSUS_CHAINS=$(3) \
  $(PNR_EXE) -threads 1 -exit scripts/hold_census.tcl > $(4) 2>&1 \
  || { tail -20 $(4); false; }

# HOLD BUFFER NEED
# $(1) database, $(2) Liberty files, $(3) SPEF, $(4) constraints, $(5) chain
# list, $(6) estimates, $(7) log
HOLD_NEED_RUN = NEED_DB=$(1) NEED_LIBS="$(2)" NEED_SPEF=$(3) NEED_SDC=$(4) \
  NEED_CHAINS=$(5) NEED_OUT=$(6) \
  $(PNR_EXE) -threads $(THREADS) -exit scripts/hold_need.tcl > $(7) 2>&1 \
  || { tail -20 $(7); false; }
