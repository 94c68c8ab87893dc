# SETTINGS
# The thread counts are fixed, because the router's result depends on them.
LAYOUT_DIR ?= build/flow
LAYOUT_RESULTS ?= $(abspath $(LAYOUT_DIR))/results/asap7/flip_decoder/base
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BACKEND_THREADS := 4
ROUTE_THREADS := 8
BACKEND_WORK = $(abspath $(LAYOUT_DIR))
BACKEND_REPORTS = $(BACKEND_WORK)/reports/asap7/flip_decoder/base
VIEWS_DIR = $(BACKEND_WORK)/views
VIEW_CORNERS := slow typical fast
KIT_LYT = $(KIT_PLATFORM)/KLayout/asap7.lyt

BACKEND_FLOW = $(LAYOUT_FLOW) NUM_CORES=$(BACKEND_THREADS)
# The router stops on its own when its count of markers falls too slowly, which
# left 1,090 markers over the memories in the first run with CORRECTED_BITS in
# the RTL; with a time limit it goes on with new starts while they gain.
ROUTE_TIME_LIMIT := 2400
ROUTE_FLOW = $(LAYOUT_FLOW) NUM_CORES=$(ROUTE_THREADS) \
  DETAILED_ROUTE_ARGS='-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -droute_time_limit $(ROUTE_TIME_LIMIT)'

CTS_SOURCES := flow/cts_prepare.tcl flow/cts.tcl flow/config.mk constraints/func.sdc
GRT_SOURCES := flow/grt_layers.tcl flow/grt_check.tcl
ROUTE_SOURCES := flow/route.tcl
ECO_SOURCES := flow/eco.tcl flow/eco_procs.tcl

.PHONY: cts grt route eco final gds gds-test views route-picture timing-summary liberty-check liberty-check-test

$(KEYS)/layout-cts.key: $(CTS_SOURCES) FORCE
	$(call content_key,cts period=$(CORE_PERIOD))

$(KEYS)/layout-grt.key: $(GRT_SOURCES) FORCE
	$(call content_key,grt)

$(KEYS)/layout-route.key: $(ROUTE_SOURCES) FORCE
	$(call content_key,route $(ROUTE_TIME_LIMIT))

$(KEYS)/layout-eco.key: $(ECO_SOURCES) FORCE
	$(call content_key,eco)

# CLOCK TREE
# ORFS goes by file dates alone, so the results of a stage and of every later
# one are removed before the stage runs again.
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(KEYS)/layout-cts.key
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_* $(LAYOUT_RESULTS)/route.guide
	$(BACKEND_FLOW) do-cts

# GLOBAL ROUTE
# The stage fails on overflow or a clock missed by far, so that detailed
# routing starts only from a clean global route. The congestion reports of
# an earlier run would be taken for overflow, so they go first.
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(KEYS)/layout-grt.key
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_* $(LAYOUT_RESULTS)/route.guide
	rm -f $(BACKEND_REPORTS)/congestion*.rpt
	$(ROUTE_FLOW) do-5_1_grt

# DETAILED ROUTE
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(KEYS)/layout-route.key
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_*
	$(ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# The ECO stands where the flow's density fill would, and writes its result
# under that name, so that the final report and the GDS follow unchanged.
$(LAYOUT_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/5_route.odb $(KEYS)/layout-eco.key
	rm -f $(LAYOUT_RESULTS)/6_*
	$(ROUTE_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

# FINAL REPORT AND DEF
# signoff reads the layout as DEF, written again from the final database.
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/6_1_fill.odb
	$(BACKEND_FLOW) do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.spef: $(LAYOUT_RESULTS)/6_final.odb ;

$(LAYOUT_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/6_final.odb flow/write_def.tcl
	$(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) \
	  RUN_LOG_NAME_STEM=6_write_def LAYOUT_STAGE=6_final

# GDS
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def flow/gds_layers.py
	rm -f $(LAYOUT_RESULTS)/6_1_merged.gds $@
	$(BACKEND_FLOW) do-gds
	$(PYTHON3) flow/gds_layers.py check $@ --lyt $(KIT_LYT)

# The layer check must refuse a copy of the GDS with one box on M8, and one with a V7 cut.
$(BACKEND_WORK)/gds_layers-test.log: $(LAYOUT_RESULTS)/6_final.gds flow/gds_layers.py
	rm -rf $(BACKEND_WORK)/gds_bad
	mkdir -p $(BACKEND_WORK)/gds_bad
	$(PYTHON3) flow/gds_layers.py plant $< $(BACKEND_WORK)/gds_bad/m8.gds --layer M8 --lyt $(KIT_LYT)
	$(PYTHON3) flow/gds_layers.py plant $< $(BACKEND_WORK)/gds_bad/v7.gds --layer V7 --lyt $(KIT_LYT)
	! $(PYTHON3) flow/gds_layers.py check $(BACKEND_WORK)/gds_bad/m8.gds --lyt $(KIT_LYT) > $@.new 2>&1
	! $(PYTHON3) flow/gds_layers.py check $(BACKEND_WORK)/gds_bad/v7.gds --lyt $(KIT_LYT) >> $@.new 2>&1
	$(PYTHON3) flow/gds_layers.py check $< --lyt $(KIT_LYT) >> $@.new 2>&1
	rm -rf $(BACKEND_WORK)/gds_bad
	mv $@.new $@

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session that loads that corner alone,
# from constraints without the ports' driving cells, which would otherwise be
# counted into every arc of the model. Sessions with several corners loaded
# give every model the slow clock-to-output.
VIEW_INPUTS = $(BACKEND_WORK)/view_inputs
VIEW_MODES := func shift
VIEW_SESSION = $(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/views.tcl) SCAN_EN_FREE=0

$(VIEW_INPUTS)/func_undriven.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/flip_decoder_func_%.lib: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef \
  $(VIEW_INPUTS)/func_undriven.sdc flow/views.tcl
	mkdir -p $(@D)
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=6_views_lib_$* VIEW=liberty CORNERS=$* \
	  VIEW_SDC=$(VIEW_INPUTS)/func_undriven.sdc VIEW_NAME=$(basename $(@F)) VIEW_FILE=$@

# The mode constraints are written out with the flow's corners loaded, so
# that they name their reference pins instead of sourcing the procs that
# chose them, once for each speed grade (flip_decoder_MODE_PERIODps.sdc, the
# core clock's period in ps). write_sdc names the slow library of each
# driving cell, which a session at another corner lacks, so the library name
# is taken out.
VIEW_PERIODS := 1000 900
view_mode = $(word 1,$(subst _, ,$(1)))
view_period = $(word 2,$(subst _, ,$(1)))

$(VIEWS_DIR)/flip_decoder_%ps.sdc: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef flow/views.tcl \
  constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	CORE_PERIOD=$(call view_period,$*) $(VIEW_SESSION) RUN_LOG_NAME_STEM=6_views_sdc_$* VIEW=sdc \
	  VIEW_SDC=$(abspath constraints/$(call view_mode,$*).sdc) VIEW_FILE=$@.new
	sed -i -E '/^set_driving_cell/s/ -library [^ ]+//' $@.new
	! grep -nE '^[[:space:]]*source[[:space:]]|-library' $@.new
	grep -qE '^create_clock -name core_clk -period $(if $(filter shift,$(call view_mode,$*)),10000,$(call view_period,$*))(\.0+)? ' $@.new
	mv $@.new $@

$(VIEWS_DIR)/flip_decoder.lef: $(LAYOUT_RESULTS)/6_final.odb flow/views.tcl
	mkdir -p $(@D)
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=6_views_abstract VIEW=abstract CORNERS=slow VIEW_FILE=$@

$(VIEWS_DIR)/flip_decoder.v: $(LAYOUT_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# The kit has one extraction model and no RC corners, so one SPEF serves the
# slow and the fast corner, and its name says so.
$(VIEWS_DIR)/flip_decoder_nominal_rc.spef: $(LAYOUT_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/flip_decoder.gds: $(LAYOUT_RESULTS)/6_final.gds flow/gds_layers.py
	mkdir -p $(@D)
	cp $< $@.new
	$(PYTHON3) flow/gds_layers.py check $@.new --lyt $(KIT_LYT)
	mv $@.new $@

VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/flip_decoder_func_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach period,$(VIEW_PERIODS),$(VIEWS_DIR)/flip_decoder_$(mode)_$(period)ps.sdc)) \
  $(addprefix $(VIEWS_DIR)/flip_decoder,.gds .lef .v _nominal_rc.spef)

# PICTURE
$(BACKEND_WORK)/route.png: $(LAYOUT_RESULTS)/6_final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen $(BACKEND_FLOW) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(abspath flow/route_picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	  LAYOUT_STAGE=6_final PICTURE=$@

# TIMING SUMMARY
# Slack of both modes, clocks and cell counts of one stage, named by STAGE
# (4_cts, 5_1_grt, 5_route or 6_final). Each mode and corner is timed in a
# session of its own, as sign-off does, because the port budgets follow the
# mean clock arrival of the corners that are loaded.
STAGE ?= 6_final
timing-summary: $(LAYOUT_RESULTS)/$(STAGE).odb
	rm -f $(BACKEND_REPORTS)/$(STAGE)_summary.txt
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/timing_summary.tcl) \
	  RUN_LOG_NAME_STEM=$(STAGE)_summary_$(mode)_$(corner) LAYOUT_STAGE=$(STAGE) \
	  MODE=$(mode) CORNERS=$(corner) MODE_SDC=$(abspath constraints/$(mode).sdc) SCAN_EN_FREE=0 \
	  SUMMARY=$(BACKEND_REPORTS)/$(STAGE)_summary.txt > /dev/null &&)) true
	cat $(BACKEND_REPORTS)/$(STAGE)_summary.txt

# LIBERTY CHECK
# Each model is timed against the routed database at its own corner, in one session for the layout and
# one for the model in a wrapper. Nothing here depends on the layout rules, so the check never starts the
# layout again. A missing view or database fails in the comparison.
LIBERTY_VIEWS ?= $(VIEWS_DIR)
LIBERTY_WORK ?= build/libcheck
LIBERTY_REPORT ?= build/checks/liberty/liberty_check.txt
LIBERTY_CORNERS ?= slow typical fast
LIBERTY_RESULTS = $(abspath $(LIBERTY_WORK))/results
LIBERTY_SESSION = $(BACKEND_FLOW) WORK_HOME=$(abspath $(LIBERTY_WORK)) run \
  RUN_SCRIPT=$(abspath flow/liberty_check.tcl) SCAN_EN_FREE=0 LIBERTY_SDC=$(abspath constraints/func.sdc) \
  LIBERTY_DB=$(LAYOUT_RESULTS)/6_final.odb LIBERTY_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
  LIBERTY_ABSTRACT=$(abspath $(LIBERTY_VIEWS))/flip_decoder.lef
LIBERTY_COMPARED = $(foreach corner,$(LIBERTY_CORNERS),--corner \
  $(corner):$(abspath $(LIBERTY_VIEWS))/flip_decoder_func_$(corner).lib:$(LIBERTY_RESULTS)/flat_$(corner).tsv:$(LIBERTY_RESULTS)/model_$(corner).tsv)

liberty-check:
	rm -rf $(LIBERTY_RESULTS)
	mkdir -p $(LIBERTY_RESULTS)
	for corner in $(LIBERTY_CORNERS); do \
	  view=$(abspath $(LIBERTY_VIEWS))/flip_decoder_func_$$corner.lib; \
	  $(PYTHON3) checks/liberty_check.py wrapper $$view $(LIBERTY_RESULTS)/wrapper_$$corner.v || continue; \
	  for side in flat model; do \
	    $(LIBERTY_SESSION) RUN_LOG_NAME_STEM=liberty_$${side}_$$corner CORNERS=$$corner LIBERTY_SIDE=$$side \
	      LIBERTY_VIEW=$$view LIBERTY_WRAPPER=$(LIBERTY_RESULTS)/wrapper_$$corner.v \
	      LIBERTY_RESULT=$(LIBERTY_RESULTS)/$${side}_$$corner.tsv > $(LIBERTY_RESULTS)/$${side}_$$corner.log 2>&1; \
	    grep -E '^\[?ERROR|^Error' $(LIBERTY_RESULTS)/$${side}_$$corner.log; \
	  done; \
	done; true
	$(PYTHON3) checks/liberty_check.py compare --database $(LAYOUT_RESULTS)/6_final.odb \
	  --spef $(LAYOUT_RESULTS)/6_final.spef --handoff-spef $(LIBERTY_VIEWS)/flip_decoder_nominal_rc.spef \
	  --report $(LIBERTY_REPORT) $(LIBERTY_COMPARED)

# The check must fail on a copy of the SS model whose setup of ingest_valid is 30 ps late, and pass on
# the models themselves.
LIBERTY_BAD = build/libcheck-bad

liberty-check-test:
	rm -rf $(LIBERTY_BAD)
	mkdir -p $(LIBERTY_BAD)/views
	$(PYTHON3) checks/liberty_check.py shift $(LIBERTY_VIEWS)/flip_decoder_func_slow.lib \
	  $(LIBERTY_BAD)/views/flip_decoder_func_slow.lib --pin ingest_valid --timing-type setup_rising --add-ps 30
	cp $(foreach corner,$(filter-out slow,$(LIBERTY_CORNERS)),$(LIBERTY_VIEWS)/flip_decoder_func_$(corner).lib) \
	  $(LIBERTY_VIEWS)/flip_decoder.lef $(LIBERTY_BAD)/views
	! $(MAKE) --no-print-directory liberty-check LIBERTY_VIEWS=$(LIBERTY_BAD)/views LIBERTY_WORK=$(LIBERTY_BAD) \
	  LIBERTY_REPORT=$(LIBERTY_BAD)/liberty_check.txt > $(LIBERTY_BAD)/liberty_check.log 2>&1
	grep -E '^slow +ingest_valid +setup ' $(LIBERTY_BAD)/liberty_check.txt
	grep '^LIBERTY CHECK FAIL' $(LIBERTY_BAD)/liberty_check.txt
	$(MAKE) --no-print-directory liberty-check
	@echo "LIBERTY CHECK TEST PASS: the check failed on the late setup of ingest_valid, and passed on the models"

# TARGETS
cts: $(LAYOUT_RESULTS)/4_cts.odb

grt: $(LAYOUT_RESULTS)/5_1_grt.odb

route: $(LAYOUT_RESULTS)/5_route.odb

eco: $(LAYOUT_RESULTS)/6_1_fill.odb

final: $(LAYOUT_RESULTS)/6_final.def

gds: $(LAYOUT_RESULTS)/6_final.gds

gds-test: $(BACKEND_WORK)/gds_layers-test.log
	cat $<

views: $(VIEW_FILES)

route-picture: $(BACKEND_WORK)/route.png
