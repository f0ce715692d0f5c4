# CAPTURE CLOSURE AND TIMING EXCEPTIONS
# Read from the reports of one sign-off run, so the folder of the closing run
# can be given as SIGNOFF_RUN. Nothing is timed again here.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
CAPTURE_DIR = $(REPORT_DIR)/capture

.PHONY: capture-exceptions

capture-exceptions:
	@mkdir -p $(CAPTURE_DIR)
	@./scripts/exceptions.py --signoff $(SIGNOFF_RUN) --table $(CAPTURE_DIR)/exceptions.rst \
	  > $(CAPTURE_DIR)/exceptions.rpt 2>&1; status=$$?; cat $(CAPTURE_DIR)/exceptions.rpt; exit $$status

# RESET PINS IN TEST MODE
# The bench's reset_all run starts in test mode, and a checker on each reset pin
# fails when the pin changes outside shift or near a rise of scan_clk.
# The route tables power up as in the four-state bench, because a scan read of
# a word never written is unknown there.
# RESET_PINS_ARGS adds plusargs, for the bad tester of the check cases.
RESET_PINS_RUN = $(SIM_DIR)/reset_pins
RESET_PINS_ARGS ?=
RESET_PINS_FILES = $(RTL_FILES) model/buteo_model.sv tb/buteo_rte_tb.sv tb/route_power_up.sv

.PHONY: check-reset-pins
OWN_CHECKS += check-reset-pins

check-reset-pins:
	@$(call sim_prepare,$(RESET_PINS_RUN)); \
	{ cat $(RESET_PINS_RUN)/models.f; printf '%s\n' $(abspath $(RESET_PINS_FILES)); } > $(RESET_PINS_RUN)/files.f; \
	$(call sim_run,buteo_rte_tb,$(RESET_PINS_RUN)/files.f,+test=reset_all $(RESET_PINS_ARGS),$(RESET_PINS_RUN)/reset_all.log); \
	python3 scripts/sim_judge.py reset_pins --label reset_all --log $(RESET_PINS_RUN)/reset_all.log
