# SETTINGS
GROUP_INSTANCES ?= u_core.g_group[%d].*
BUS_LAYERS ?= M4 M6
PICTURE_STAGE ?= 3_place
PLACEMENT_PICTURE ?= $(BACKEND_WORK)/placement.png
HOLD_PATHS ?= 20
HOLD_SURVEY ?= 20000

.PHONY: track-use placement-picture hold-classes

# TRACK USE AT THE GROUP BOUNDARIES
# Demand from the global route guides, capacity from the tracks of the
# layout and from the router's own gcell figures. The table goes beside the
# CSV, with the same name.
track-use: $(LAYOUT_RESULTS)/5_1_grt.odb
	mkdir -p $(BACKEND_REPORTS)
	$(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/track_use.tcl) RUN_LOG_NAME_STEM=5_1_track_use \
	  LAYOUT_STAGE=5_1_grt GROUP_INSTANCES='$(GROUP_INSTANCES)' BUS_LAYERS='$(BUS_LAYERS)' \
	  TRACK_USE=$(BACKEND_REPORTS)/5_1_grt_track_use.csv > /dev/null
	cat $(BACKEND_REPORTS)/5_1_grt_track_use.txt

# PLACEMENT BY MODULE
# PICTURE_STAGE names the DEF (3_place or 6_final).
placement-picture: $(LAYOUT_RESULTS)/$(PICTURE_STAGE).def
	mkdir -p $(BACKEND_REPORTS) $(dir $(PLACEMENT_PICTURE))
	$(PYTHON3) flow/placement_picture.py --def $< --lef $(wildcard $(LAYOUT_PLATFORM)/lef/*.lef) \
	  --picture $(PLACEMENT_PICTURE) --table $(BACKEND_REPORTS)/$(PICTURE_STAGE)_modules.txt

# HOLD PATH CLASSES
# Each mode is timed at the fast corner in a session of its own, as in the
# timing summary.
hold-classes: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef
	mkdir -p $(BACKEND_REPORTS)
	rm -f $(BACKEND_REPORTS)/6_final_hold_classes.txt
	$(foreach mode,func shift,\
	  $(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/hold_paths.tcl) \
	  RUN_LOG_NAME_STEM=6_final_hold_$(mode) LAYOUT_STAGE=6_final \
	  MODE=$(mode) CORNERS=fast MODE_SDC=$(abspath constraints/$(mode).sdc) SCAN_EN_FREE=0 \
	  GROUP_INSTANCES='$(GROUP_INSTANCES)' HOLD_PATHS=$(HOLD_PATHS) HOLD_SURVEY=$(HOLD_SURVEY) \
	  HOLD_REPORT=$(BACKEND_REPORTS)/6_final_hold_classes.txt > /dev/null &&) true
	cat $(BACKEND_REPORTS)/6_final_hold_classes.txt
