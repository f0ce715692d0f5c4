# LAYOUT PICTURES BY UNIT
# Standard cells coloured by unit with the macros by role, and the clk_core
# tree by level, drawn from a DEF of the layout with KLayout's Python module.
# The clock picture needs a DEF from the clock tree stage or later.
PICTURE_DEF ?= $(REPORT_DIR)/5_route.def
PICTURE_DIR ?= $(BUILD)
PICTURE_TITLE ?=
PICTURE_LOG = $(REPORT_DIR)/picture_units.log

.PHONY: pictures

pictures:
	@test -s $(PICTURE_DEF) || { echo "pictures: $(PICTURE_DEF) is missing; run make eco first"; false; }
	@mkdir -p $(PICTURE_DIR) $(REPORT_DIR)
	python3 scripts/picture_units.py --def $(PICTURE_DEF) --lef $(CHECK_LEFS) \
	  --units-image $(PICTURE_DIR)/place_units.png --clock-image $(PICTURE_DIR)/clock_core.png \
	  --title "$(PICTURE_TITLE)" > $(PICTURE_LOG) 2>&1; status=$$?; cat $(PICTURE_LOG); exit $$status
	convert $(PICTURE_DIR)/place_units.png -strip PNG8:$(PICTURE_DIR)/place_units.png
	convert $(PICTURE_DIR)/clock_core.png -strip PNG8:$(PICTURE_DIR)/clock_core.png
