# SETTINGS
GROUP_INSTANCES ?= u_core.g_group[%d].*
BUS_LAYERS ?= M4 M6
PICTURE_STAGE ?= 3_place
PLACEMENT_PICTURE ?= $(BACKEND_WORK)/placement.png
PICTURE_WIDTH ?= 1400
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
	  --picture $(PLACEMENT_PICTURE) --width $(PICTURE_WIDTH) --table $(BACKEND_REPORTS)/$(PICTURE_STAGE)_modules.txt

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

# DROP OF A GRID
# The open solver cannot read the router's database, so it reads the stage's DEF. Instance power comes
# from a sign-off run's table (IR_POWER), and each memory takes the sign-off's assumed IR_MACRO_MW on
# top. Cells that the table lacks, such as new repair buffers, draw nothing: the figures are estimates
# for judging a grid before routing. Each net is solved in a session of its own.
IR_STAGE ?= 5_1_grt
IR_POWER ?= build/signoff/flip_decoder/power/instances.tsv
IR_MACRO_MW ?= 3.0
IR_SOLVER ?= $(OPENROAD)
IR_PLATFORM = $(LAYOUT_PLATFORM)
IR_LEFS = $(IR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(IR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(IR_PLATFORM)/lef/fakeregfile_64x64.lef
IR_WORK = $(BACKEND_REPORTS)/$(IR_STAGE)_ir

.PHONY: ir-grid ir-split ir-split-test

$(LAYOUT_RESULTS)/5_1_grt.def: $(LAYOUT_RESULTS)/5_1_grt.odb flow/write_def.tcl
	$(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) \
	  RUN_LOG_NAME_STEM=5_1_write_def LAYOUT_STAGE=5_1_grt

ir-grid: $(LAYOUT_RESULTS)/$(IR_STAGE).def flow/ir_grid.tcl
	rm -rf $(IR_WORK)
	mkdir -p $(IR_WORK)
	for net in VDD VSS; do \
	  IR_LEFS="$(IR_LEFS)" IR_DB=$< IR_NET=$$net IR_POWER=$(IR_POWER) IR_MACRO_MW=$(IR_MACRO_MW) \
	    IR_RC=$(IR_PLATFORM)/setRC.tcl IR_VOLTAGES=$(IR_WORK)/$$net.voltage.csv \
	    $(IR_SOLVER) -no_init -no_splash -exit -threads 1 flow/ir_grid.tcl > $(IR_WORK)/$$net.log 2>&1 & \
	done; wait
	grep -h "^ir grid:\|IR GRID ERROR" $(IR_WORK)/VDD.log $(IR_WORK)/VSS.log
	$(PYTHON3) checks/ir_split.py --def $< --lef $(IR_LEFS) \
	  --summary VDD=$(IR_WORK)/VDD.voltage.csv VSS=$(IR_WORK)/VSS.voltage.csv | tee $(IR_WORK)/summary.txt

# SPLIT OF THE SIGN-OFF'S DROP
# Reads a sign-off run's folder (its layout, instance power and ir output) and splits the worst drop of
# each net by layer and cut level. The split stops unless the open solver, run again on the same
# inputs, gives the sign-off's drops and currents. The test plants a 2 mV change in a copy of the
# sign-off's VDD voltages, which the split must refuse.
IR_SIGNOFF ?= build/signoff/flip_decoder
IR_SPLIT_DIR ?= build/checks/ir-split
IR_SPLIT_ARGS = --lef $(IR_LEFS) --power $(IR_SIGNOFF)/power/instances.tsv --macro-mw $(IR_MACRO_MW) \
  --rc $(IR_PLATFORM)/setRC.tcl --solver $(IR_SOLVER) --jobs $(THREADS)

ir-split:
	mkdir -p $(IR_SPLIT_DIR)
	$(PYTHON3) checks/ir_split.py --def $(IR_SIGNOFF)/layout/final.def --signoff-ir $(IR_SIGNOFF)/ir \
	  $(IR_SPLIT_ARGS) --work $(IR_SPLIT_DIR)/work --out $(IR_SPLIT_DIR)/split.txt

ir-split-test:
	mkdir -p $(IR_SPLIT_DIR)/bad
	$(PYTHON3) checks/plant_fault.py ir-drop $(IR_SIGNOFF)/ir $(IR_SPLIT_DIR)/bad/ir
	! $(PYTHON3) checks/ir_split.py --def $(IR_SIGNOFF)/layout/final.def --signoff-ir $(IR_SPLIT_DIR)/bad/ir \
	  $(IR_SPLIT_ARGS) --work $(IR_SPLIT_DIR)/bad/work --out $(IR_SPLIT_DIR)/bad/split.txt \
	  > $(IR_SPLIT_DIR)/bad/split.log 2>&1
	grep -h "IR SPLIT FAIL" $(IR_SPLIT_DIR)/bad/split.log

# SETUP PATH CLASSES
# The endpoints of one stage under a slack target, by module and path class, and the worst paths with
# their stages, logic levels, wire share and threshold flavours, at the slow corner in functional mode.
# A placed stage is timed with estimated parasitics and ideal clocks, a routed one with its own.
SETUP_STAGE ?= 6_final
SETUP_TARGET_PS ?= 45
SETUP_PATHS ?= 10
SETUP_SURVEY ?= 20000
SETUP_WIRE_SHARE ?= 0.4
SETUP_REPORT = $(BACKEND_REPORTS)/$(SETUP_STAGE)_setup_classes_$(CORE_PERIOD).txt

.PHONY: setup-classes
setup-classes: $(LAYOUT_RESULTS)/$(SETUP_STAGE).odb
	mkdir -p $(BACKEND_REPORTS)
	rm -f $(SETUP_REPORT)
	$(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/setup_paths.tcl) \
	  RUN_LOG_NAME_STEM=$(SETUP_STAGE)_setup_classes LAYOUT_STAGE=$(SETUP_STAGE) \
	  MODE=func CORNERS=slow MODE_SDC=$(abspath constraints/func.sdc) SCAN_EN_FREE=0 \
	  SETUP_TARGET_PS=$(SETUP_TARGET_PS) SETUP_PATHS=$(SETUP_PATHS) SETUP_SURVEY=$(SETUP_SURVEY) \
	  WIRE_SHARE=$(SETUP_WIRE_SHARE) SETUP_REPORT=$(SETUP_REPORT) > /dev/null
	cat $(SETUP_REPORT)
