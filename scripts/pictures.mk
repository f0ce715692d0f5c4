# LAYOUT PICTURES BY UNIT
# Standard cells coloured by unit with the macros by role, the clk_core tree
# by level, and the routed layout with the clk_core trunk, drawn from a DEF
# of the layout with KLayout's Python module. The clock and route pictures
# need a DEF from the clock tree stage or later.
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
	  --route-image $(PICTURE_DIR)/route.png \
	  --title "$(PICTURE_TITLE)" > $(PICTURE_LOG) 2>&1; status=$$?; cat $(PICTURE_LOG); exit $$status
	convert $(PICTURE_DIR)/place_units.png -strip PNG8:$(PICTURE_DIR)/place_units.png
	convert $(PICTURE_DIR)/clock_core.png -strip PNG8:$(PICTURE_DIR)/clock_core.png
	convert $(PICTURE_DIR)/route.png -strip PNG8:$(PICTURE_DIR)/route.png
