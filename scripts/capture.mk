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
