# LAYOUT CHECKS
# Each check reads the final files of the flow and starts no stage, so a
# missing file fails it. OpenROAD refuses the schema of the final database,
# so the checks read the final DEF with the kit's LEF views instead.
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef

CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The same views as the flow's corners: LVT and SLVT cells, then the macros'
# typical view at both corners. The first file sets the time unit (ps).
# $(call corner_libs,SS or FF)
corner_libs = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call final_files,REPORT,FILES)
# Fails in the report's own format when the flow has not written its final
# files.
final_files = mkdir -p $(REPORT_DIR) && rm -f $(1) && \
  for file in $(2); do \
    if [ ! -f $$file ]; then \
      { echo "FAIL  inputs: $$file is missing; the flow's final stage has not run"; \
        echo "0 passed, 1 failed"; } | tee $(1); \
      exit 1; \
    fi; \
  done

# $(call judged,REPORT,COMMAND)
# The report keeps the whole output, and the exit status is the command's.
judged = $(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status

.PHONY: check-clock-tree check-utilization check-vt-share

# CLOCK TREE
# Each corner and mode runs in an OpenROAD session of its own, one after
# the other, with the session logs beside the report.
check-clock-tree:
	@$(call final_files,$(REPORT_DIR)/clock_tree.rpt,$(FINAL_DEF) $(FINAL_SPEF))
	@$(call judged,$(REPORT_DIR)/clock_tree.rpt,CHECK_PENDING=signoff/pending tclsh scripts/check_clock_tree.tcl \
	  --def $(FINAL_DEF) --lef "$(CHECK_LEFS)" --spef $(FINAL_SPEF) \
	  --ss-libs "$(call corner_libs,SS)" --ff-libs "$(call corner_libs,FF)" \
	  --sdc func=constraints/func.sdc --sdc capture=constraints/capture.sdc --sdc shift=constraints/shift.sdc \
	  --log-dir $(REPORT_DIR)/clock_tree --threads $(THREADS))

# UTILIZATION AND OUTLINE
check-utilization:
	@$(call final_files,$(REPORT_DIR)/utilization.rpt,$(FINAL_DEF))
	@$(call judged,$(REPORT_DIR)/utilization.rpt,./scripts/check_utilization.py --def $(FINAL_DEF) --lef $(CHECK_LEFS))

# THRESHOLD VOLTAGE MIX
check-vt-share:
	@$(call final_files,$(REPORT_DIR)/vt_share.rpt,$(FINAL_DEF))
	@$(call judged,$(REPORT_DIR)/vt_share.rpt,./scripts/check_vt_share.py --def $(FINAL_DEF) --lef $(CHECK_LEFS))

OWN_CHECKS += check-floorplan check-clock-tree check-utilization check-vt-share

# HOLD BUFFER CENSUS
# Hold buffers by class in each saved stage from the tree on, with one line
# a chain beside each table. A stage whose database is missing fails the
# target.
CENSUS_STAGES ?= 4_cts 5_1_grt 5_3_fillcell 5_route
CENSUS_DIR = $(REPORT_DIR)/hold_census

.PHONY: hold-census
hold-census:
	@mkdir -p $(CENSUS_DIR) && rm -f $(REPORT_DIR)/hold_census.rpt
	@for stage in $(CENSUS_STAGES); do \
	  db=$(FLOW_RESULTS)/$$stage.odb; \
	  if [ ! -f $$db ]; then echo "hold-census: $$db is missing"; exit 1; fi; \
	  $(call HOLD_CENSUS_RUN,$$db,$(CENSUS_DIR)/$$stage.rpt,$(CENSUS_DIR)/$$stage.chains,$(CENSUS_DIR)/$$stage.log) || exit 1; \
	  cat $(CENSUS_DIR)/$$stage.rpt >> $(REPORT_DIR)/hold_census.rpt; \
	  echo >> $(REPORT_DIR)/hold_census.rpt; \
	done
	@cat $(REPORT_DIR)/hold_census.rpt

# HOLD BUFFER LIMIT
# The routed result's hold buffers against the limit of the plan (Hold).
HOLD_BUFFER_LIMIT = 10000

.PHONY: check-hold-buffers
check-hold-buffers:
	@mkdir -p $(CENSUS_DIR) && rm -f $(REPORT_DIR)/hold_buffers.rpt
	@db=$(FLOW_RESULTS)/5_route.odb; \
	if [ ! -f $$db ]; then \
	  { echo "FAIL  inputs: $$db is missing; the routed ECO has not run"; echo "0 passed, 1 failed"; } | tee $(REPORT_DIR)/hold_buffers.rpt; \
	  exit 1; \
	fi; \
	$(call HOLD_CENSUS_RUN,$$db,$(CENSUS_DIR)/5_route.rpt,$(CENSUS_DIR)/5_route.chains,$(CENSUS_DIR)/5_route.log); \
	$(call judged,$(REPORT_DIR)/hold_buffers.rpt,./scripts/check_hold_buffers.py $(CENSUS_DIR)/5_route.rpt --limit $(HOLD_BUFFER_LIMIT))

OWN_CHECKS += check-hold-buffers

# HOLD BUFFER NEED
# Each chain of the routed database against the hold checks of each
# sign-off mode at FF, one mode a session, on the sign-off run's FF
# parasitics. A chain is needed by a mode when its hold slack less its
# delay falls under NEED_MARGIN.
NEED_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/FF.spef
NEED_MARGIN ?= 0
NEED_MODES = func capture shift

.PHONY: hold-need
hold-need:
	@for file in $(FLOW_RESULTS)/5_route.odb $(NEED_SPEF) $(CENSUS_DIR)/5_route.chains; do \
	  if [ ! -f $$file ]; then echo "hold-need: $$file is missing (make hold-census and a sign-off run first)"; exit 1; fi; \
	done
	@for mode in $(NEED_MODES); do \
	  $(call HOLD_NEED_RUN,$(FLOW_RESULTS)/5_route.odb,$(call corner_libs,FF),$(NEED_SPEF),constraints/$$mode.sdc,$(CENSUS_DIR)/5_route.chains,$(CENSUS_DIR)/need_$$mode.tsv,$(CENSUS_DIR)/need_$$mode.log) || exit 1; \
	  grep 'worst slack' $(CENSUS_DIR)/need_$$mode.log | sed "s/^/$$mode: /"; \
	done
	@./scripts/hold_need.py --margin $(NEED_MARGIN) $(foreach mode,$(NEED_MODES),--mode $(mode) $(CENSUS_DIR)/need_$(mode).tsv) | tee $(REPORT_DIR)/hold_need.rpt
