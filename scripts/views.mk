# HAND-OFF VIEWS
# Every view comes from the final stage of the flow. VIEWS_SRC can point at
# the results of another layout, which is then only read.
VIEWS_SRC ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_MODES = func shift capture
VIEWS_CORNERS = ss ff

VIEWS_ODB = $(VIEWS_SRC)/6_final.odb
VIEWS_DEF = $(VIEWS_SRC)/6_final.def
VIEWS_GDS = $(VIEWS_SRC)/6_final.gds
VIEWS_FLOW_SPEF = $(VIEWS_SRC)/6_final.spef
VIEWS_NETLIST = $(VIEWS_DIR)/$(TOP).v

views_libs = $(call corner_libs,$(if $(filter ss,$(1)),SS,FF))
views_kit_lib = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(if $(filter ss,$(1)),SS,FF)_nldm_220123.lib

# The open timer, one session a mode or corner
# $(1) corners, $(2) netlist, $(3) SPEF or nothing, $(4) constraints,
# $(5) slack table, $(6) constraints to write or nothing, $(7) log,
# $(8) libraries added to each corner's, $(9) top module
views_sta = VIEWS_CORNERS="$(1)" VIEWS_TOP=$(9) VIEWS_NETLIST=$(2) VIEWS_SPEF=$(3) VIEWS_SDC=$(4) \
  VIEWS_SLACKS=$(5) VIEWS_WRITE_SDC=$(6) \
  $(foreach corner,$(1),VIEWS_LIBS_$(corner)="$(call views_libs,$(corner)) $(8)") \
  sta -threads $(VIEWS_THREADS) -exit scripts/views_timing.tcl > $(7) 2>&1 \
  || { rm -f $(5) $(6); tail -20 $(7); false; }

VIEWS_FILES = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP).def \
  $(VIEWS_DIR)/$(TOP).lef $(VIEWS_NETLIST) $(VIEWS_DIR)/$(TOP).physical.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

VIEWS_TABLES = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(mode).project.tsv $(VIEWS_WORK)/$(mode).handoff.tsv) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/flat_$(corner).tsv $(VIEWS_WORK)/model_$(corner).tsv)

.PHONY: views check-views

views: $(VIEWS_FILES)

# LAYOUT
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).odb: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).def: $(VIEWS_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).physical.v $(VIEWS_NETLIST): $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_WORK)
	@echo "views: abstract and netlists"
	@$(call VIEWS_LAYOUT_RUN,$(VIEWS_ODB),$(VIEWS_DIR),$(VIEWS_WORK)/layout.log)

# PARASITICS
# The platform's extraction rules have one corner, so each corner's file is
# the flow's own extraction of the final database.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef): $(VIEWS_FLOW_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# CONSTRAINTS
# Each mode is read as sign-off reads it, both corners loaded, and written
# back by the timer. The port budgets then stand as plain delays on the
# register that the helper chose, and the file needs no helper.
$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(VIEWS_NETLIST) $(VIEWS_DIR)/$(TOP)_ss.spef
	@mkdir -p $(VIEWS_WORK)
	@echo "views: timing for $@"
	@$(call views_sta,$(VIEWS_CORNERS),$(VIEWS_NETLIST),$(VIEWS_DIR)/$(TOP)_ss.spef,$<,$(VIEWS_WORK)/$*.project.tsv,$@,$(VIEWS_WORK)/$*.project.log,,$(TOP))

$(VIEWS_WORK)/%.project.tsv: $(VIEWS_DIR)/$(TOP)_%.sdc
	@test -s $@

$(VIEWS_WORK)/%.handoff.tsv: $(VIEWS_DIR)/$(TOP)_%.sdc
	@echo "views: timing for $@"
	@$(call views_sta,$(VIEWS_CORNERS),$(VIEWS_NETLIST),$(VIEWS_DIR)/$(TOP)_ss.spef,$<,$@,,$(VIEWS_WORK)/$*.handoff.log,,$(TOP))

# TIMING MODELS
VIEWS_DERIVED = $(VIEWS_WORK)/func.model.sdc $(VIEWS_WORK)/func.port.sdc $(VIEWS_WORK)/func.boundary.sdc $(VIEWS_WORK)/wrapper.v

$(wordlist 2,4,$(VIEWS_DERIVED)): $(VIEWS_WORK)/func.model.sdc

$(VIEWS_WORK)/func.model.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_NETLIST) scripts/views_inputs.py
	python3 scripts/views_inputs.py --sdc $< --netlist $(VIEWS_NETLIST) --top $(TOP) \
	  --model-sdc $@ --port-sdc $(VIEWS_WORK)/func.port.sdc --boundary-sdc $(VIEWS_WORK)/func.boundary.sdc \
	  --wrapper $(VIEWS_WORK)/wrapper.v

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_WORK)/func.model.sdc $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_ODB)
	@echo "views: timing model $@"
	@$(call VIEWS_MODEL_RUN,$(VIEWS_ODB),$(VIEWS_DIR)/$(TOP)_$*.spef,$<,$(call views_libs,$*),$(TOP)_$*,$@,$(VIEWS_WORK)/model_$*.log)

# Flat timing of the routed netlist at one corner, and the same ports timed
# through the model at that corner, each with every budget at zero.
$(VIEWS_WORK)/flat_%.tsv: $(VIEWS_WORK)/func.port.sdc $(VIEWS_DIR)/$(TOP)_%.spef
	@echo "views: timing for $@"
	@$(call views_sta,$*,$(VIEWS_NETLIST),$(VIEWS_DIR)/$(TOP)_$*.spef,$<,$@,,$(VIEWS_WORK)/flat_$*.log,,$(TOP))

$(VIEWS_WORK)/model_%.tsv: $(VIEWS_WORK)/func.boundary.sdc $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_WORK)/wrapper.v
	@echo "views: timing for $@"
	@$(call views_sta,$*,$(VIEWS_WORK)/wrapper.v,,$<,$@,,$(VIEWS_WORK)/model_$*_timing.log,$(VIEWS_DIR)/$(TOP)_$*.lib,$(TOP)_wrapper)

# AGREEMENT OF THE VIEWS
# The reset pins are bounded without clock latency (constraints/resets.tcl),
# so their setup is not compared with the model's.
VIEWS_LATENCY_FREE = rst_core_n rst_link_n rst_ring_n

check-views: $(VIEWS_FILES) $(VIEWS_TABLES)
	@mkdir -p $(REPORT_DIR)
	@$(call judged,$(REPORT_DIR)/views.rpt,CHECK_PENDING=signoff/pending python3 scripts/check_views.py \
	  --lef $(VIEWS_DIR)/$(TOP).lef --def $(VIEWS_DEF) --netlist $(VIEWS_NETLIST) --latency-free $(VIEWS_LATENCY_FREE) \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib $(call views_kit_lib,$(corner)) \
	    --arcs $(corner) $(VIEWS_WORK)/flat_$(corner).tsv $(VIEWS_WORK)/model_$(corner).tsv) \
	  $(foreach mode,$(VIEWS_MODES),--sdc $(mode) $(VIEWS_WORK)/$(mode).project.tsv $(VIEWS_WORK)/$(mode).handoff.tsv))

OWN_CHECKS += check-views

# PIN ORDER
# The committed pin order is written from the routed DEF, and the floorplan
# check holds every later placement to it.
PIN_ORDER_DEF ?= $(VIEWS_DEF)
PIN_ORDER_LAYOUT ?= the routed DEF of the flow

.PHONY: pin-order

pin-order:
	python3 scripts/pin_order.py --def $(PIN_ORDER_DEF) --layout "$(PIN_ORDER_LAYOUT)" --out doc/pin_order.csv
