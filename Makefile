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
# $(4) result that must exist, $(5) commands of the stage. The wall time of
# each run goes to build/reports/STAGE.seconds.
define staged
	@mkdir -p $(STAMPS) $(REPORT_DIR)
	@key=$$( { $(2); cat $(3); } | sha256sum | cut -c1-64 ); \
	if [ -e $(4) ] && [ "$$key" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  rm -f $(STAMPS)/$(1) && $(5) && echo $$key > $(STAMPS)/$(1) && \
	  echo $$(( $$(date +%s) - start )) > $(REPORT_DIR)/$(1).seconds; \
	fi
endef

HASH := \#
config_section = awk '/^$(HASH) [A-Z]+$$/ { section = $$2 } section == "$(1)"' flow/config.mk

.PHONY: all flow synth floorplan place cts grt route eco final equiv early model signoff own-checks check-floorplan spare-list ci clean

all: flow

# The flow fails on router violations, overflow, negative slack that
# signoff/pending does not list, unconstrained endpoints, constraints that
# match nothing, unplaced or illegal cells, open supplies and unrouted nets.
flow: eco
	python3 flow/check_flow.py $(REPORT_DIR) $(FLOW_LOGS) $(FLOW_REPORTS) signoff/pending

synth:
	$(call staged,synth,echo $(TOP) LANES=$(LANES); $(SYNTH_VERSION),$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(NETLIST),$(SYNTH_RUN))

floorplan: synth
	$(call staged,floorplan,$(PNR_VERSION); $(call config_section,DESIGN); $(call config_section,FLOORPLAN),$(NETLIST) $(FLOW_SDC) $(wildcard constraints/*.tcl) tools/tools.mk flow/rc.tcl flow/dont_use.tcl flow/floorplan.tcl flow/clock_floorplan.tcl flow/channels.tcl flow/ties.tcl flow/scan_swap.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOOR_RUN))

place: floorplan
	$(call staged,place,$(call config_section,PLACE),$(STAMPS)/floorplan flow/scan_stitch.tcl flow/spares.tcl flow/detail_place.tcl constraints/scan_lockup.tcl flow/report_stage.tcl flow/picture.tcl,$(FLOW_RESULTS)/3_place.odb,$(PLACE_RUN) && $(call STAGE_REPORT,3_place,3_place) && $(PICTURE_RUN))

cts: place
	$(call staged,cts,$(call config_section,CTS),$(STAMPS)/place flow/cts.tcl flow/clock_trunk.tcl flow/cts_repair.tcl tools/repair_hook.tcl flow/scan_reorder.tcl constraints/scan_lockup.tcl,$(FLOW_RESULTS)/4_cts.odb,$(CTS_RUN) && $(call STAGE_REPORT,4_cts,4_cts))

grt: cts
	$(call staged,grt,$(call config_section,ROUTE),$(STAMPS)/cts flow/global_route.tcl tools/repair_hook.tcl,$(FLOW_RESULTS)/5_1_grt.odb,$(GRT_RUN) && $(call STAGE_REPORT,5_1_grt,5_1_grt))

# The routed and filled database is kept as the router left it, and the
# stage report of it is called 5_2_route.
route: grt
	$(call staged,route,$(call config_section,ROUTE),$(STAMPS)/grt flow/route_repair.tcl,$(FLOW_RESULTS)/5_3_fillcell.odb,$(ROUTE_RUN) && $(call STAGE_REPORT,5_3_fillcell,5_route,5_2_route))

# The routed ECO repairs timing on extracted wires and writes the flow's
# routed result, 5_route.odb, which the final stage reads.
eco: route
	$(call staged,eco,$(call config_section,ECO),$(STAMPS)/route flow/eco.tcl flow/clock_skew.tcl flow/port_buffers.tcl tools/eco_repair.tcl constraints/shift.sdc,$(FLOW_RESULTS)/5_route.odb,$(ECO_RUN) && $(call STAGE_REPORT,5_route,5_route) && $(ROUTE_PICTURE_RUN))

final: eco
	$(call staged,final,$(call config_section,FINAL),$(STAMPS)/eco,$(FLOW_RESULTS)/6_final.gds,$(FINAL_RUN))

include eco/layout.mk

# PICTURES
# OpenROAD draws the DEF that the stage report writes.
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
  LAYOUT_DEF=$(REPORT_DIR)/$(1).def LAYOUT_IMAGE=$(BUILD)/$(2).png \
  openroad -no_splash -exit flow/picture.tcl > $(REPORT_DIR)/picture_$(2).log 2>&1
PICTURE_RUN = $(call picture,3_place,place)
ROUTE_PICTURE_RUN = $(call picture,5_route,route)

# EQUIVALENCE
# The last netlist of the flow, written by the routed stage's report,
# against the RTL.
# It reads the netlist as the routed stage left it and does not run the flow.
equiv:
	@test -s $(EQUIV_NETLIST) || { echo "equiv: $(EQUIV_NETLIST) is missing; run make route first"; false; }
	$(EQUIV_RUN)

# EARLY SIGN-OFF
# Constraints and taps on the placed design, read from the DEF that the
# placement report writes.
early: place
	signoff run signoff/$(TOP).toml --early $(CURDIR)/$(REPORT_DIR)/3_place.def --out $(BUILD)/signoff/early

# FLOORPLAN AND SCAN TARGETS
# The placed design and the flow's settings against the plan.
check-floorplan: place
	CHECK_PENDING=signoff/pending ./scripts/check_floorplan.py --def $(REPORT_DIR)/3_place.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --config flow/config.mk --scan-report $(FLOW_REPORTS)/scan_chains.rpt

# SPARE CELLS
# The spare cells' names and places from the routed DEF, into doc/spares.csv
# and the table of the integration notes.
SPARE_LIST_LAYOUT ?= the routed DEF of the flow
SPARE_LIST_DEF ?= $(REPORT_DIR)/5_route.def

spare-list:
	python3 scripts/spare_list.py --def $(SPARE_LIST_DEF) --layout "$(SPARE_LIST_LAYOUT)" \
	  --csv doc/spares.csv --notes doc/integration.rst

# CONTINUOUS INTEGRATION
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# PROTOCOL MODELS
model:
	@test -f model/murphi/model.mk || { echo "model: model/murphi/model.mk is missing"; false; }
	$(MAKE) -f model/murphi/model.mk

# SIGN-OFF
# The command runs first and writes its figures to runs/signoff.csv, which
# its record check holds later runs to. The project's own checks follow, each
# a target that the includes add to OWN_CHECKS, and every one of them runs
# even when an earlier one fails. The hand-off views are built again in the
# same run.
OWN_CHECKS =
include scripts/sim_checks.mk
include scripts/bench_sim.mk
include scripts/unit_sims.mk
include scripts/layout_checks.mk
include scripts/pictures.mk
include scripts/capture.mk
include scripts/views.mk
include scripts/formal.mk
include eco/checks.mk
OWN_CHECKS += formal equiv

signoff: final
	rm -rf $(VIEWS_DIR)
	signoff run signoff/$(TOP).toml -j $(THREADS) --record --out $(BUILD)/signoff/$(TOP); \
	status=$$?; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) EQUIV_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	exit $$status

# Every own check runs, also after one fails.
own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(REPORT_DIR) $(STAMPS) $(BUILD)/place.png $(BUILD)/route.png $(BUILD)/equiv
