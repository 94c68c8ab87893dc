# SETTINGS
UNITS ?= $(shell sed -n 's/.*localparam int UNITS = \([0-9]*\).*/\1/p' rtl/fd_pkg.sv)
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PYTHON3 ?= python3

LAYOUT_DIR ?= build/flow
LAYOUT_NETLIST ?= build/synth/u$(UNITS)/flip_decoder.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_PLATFORM ?= build/platform/asap7_m7
LAYOUT_THREADS ?= 4

# FLOW
# ORFS runs with laypnr in place of openroad, on the netlist of gatesyn.
LAYOUT_WORK = $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/flip_decoder/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/flip_decoder/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/flip_decoder/base

# ORFS would run its own synthesis on every call. The copies of the netlist
# and constraints below stand in for it, so both are marked old with -o.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LAYOUT_WORK) \
  PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The top Makefile's stamp stands for the derived platform where it is known.
LAYOUT_PLATFORM_READY ?= $(if $(STACK_STAMP),$(STACK_STAMP),$(LAYOUT_PLATFORM)/config.mk)
LAYOUT_SOURCES = flow/config.mk $(LAYOUT_PLATFORM_READY) \
  $(addprefix flow/,floorplan.tcl pins.tcl pins_release_1_2.tsv scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl supply_pins.tcl \
  scan_stitch.tcl place_anchors.tcl place_global_post.tcl read_registers.tcl port_buffers.tcl spares.tcl place_repair.tcl place_checks.tcl)

# The stages below go by dates, so each stands behind a key that changes only with the content of its
# scripts and settings.
$(KEYS)/layout-place.key: $(LAYOUT_SOURCES) FORCE
	$(call content_key,place period=$(CORE_PERIOD))

.PHONY: floorplan place check-floorplan place-picture layout-clean

# STAGES
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(KEYS)/layout-place.key
	rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_FLOW) floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	rm -f $(LAYOUT_RESULTS)/3_*
	$(LAYOUT_FLOW) place

# signoff --early and the checks read the placement as DEF
$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) \
	  RUN_LOG_NAME_STEM=3_write_def LAYOUT_STAGE=3_place

$(LAYOUT_WORK)/settings.txt: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  print-MIN_CLK_ROUTING_LAYER print-DIE_AREA print-CORE_AREA \
	  print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y \
	  print-IO_PLACER_H print-PLACE_DENSITY print-SCAN_CHAINS print-TECH_LEF print-SC_LEF \
	  print-ADDITIONAL_LEFS print-SPARE_PREFIX print-SPARE_COLUMNS print-SPARE_ROWS \
	  print-SPARE_DENSE_REGISTERS print-SPARE_FLAVOUR > $@

# TARGETS
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

place: $(LAYOUT_RESULTS)/3_place.def

check-floorplan: $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_WORK)/settings.txt
	status=0; \
	$(PYTHON3) flow/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.def \
	  --settings $(LAYOUT_WORK)/settings.txt \
	  --global-placement $(LAYOUT_RESULTS)/3_3_place_gp.def || status=1; \
	$(MAKE) --no-print-directory check-floorplan-test || status=1; \
	exit $$status

# SPARE CELLS AND PORT CELLS
# The spare section must refuse the placement with the groups of bin 0,0 taken out and with
# a NAND2 of group 01 off its low net, the port section the placement with the buffer of
# fallback 20 um from its pin, and both must pass the placement itself.
SPARE_FAULTS = $(LAYOUT_WORK)/floorplan_bad
SPARE_CHECK = $(PYTHON3) flow/check_floorplan.py --spares-only --settings $(LAYOUT_WORK)/settings.txt
PORT_CHECK = $(PYTHON3) flow/check_floorplan.py --ports-only --settings $(LAYOUT_WORK)/settings.txt

.PHONY: check-floorplan-test spare-check port-check

check-floorplan-test: $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_WORK)/settings.txt
	mkdir -p $(SPARE_FAULTS)
	$(PYTHON3) flow/plant_spare_fault.py remove-group --bin 0,0 --settings $(LAYOUT_WORK)/settings.txt \
	  $(LAYOUT_RESULTS)/3_place.def $(SPARE_FAULTS)/no_group.def
	! $(SPARE_CHECK) --def $(SPARE_FAULTS)/no_group.def > $(SPARE_FAULTS)/no_group.log 2>&1
	grep -E '^FAIL +spare group(s in every bin| within)' $(SPARE_FAULTS)/no_group.log
	$(PYTHON3) flow/plant_spare_fault.py untie --group 01 --kind nand0 --settings $(LAYOUT_WORK)/settings.txt \
	  $(LAYOUT_RESULTS)/3_place.def $(SPARE_FAULTS)/untied.def
	! $(SPARE_CHECK) --def $(SPARE_FAULTS)/untied.def > $(SPARE_FAULTS)/untied.log 2>&1
	grep -E '^FAIL +spare inputs tied' $(SPARE_FAULTS)/untied.log
	$(PYTHON3) flow/plant_spare_fault.py move-port-cell --port fallback --um 20 --settings $(LAYOUT_WORK)/settings.txt \
	  $(LAYOUT_RESULTS)/3_place.def $(SPARE_FAULTS)/far_port.def
	! $(PORT_CHECK) --def $(SPARE_FAULTS)/far_port.def > $(SPARE_FAULTS)/far_port.log 2>&1
	grep -E "^FAIL +each port's one cell within" $(SPARE_FAULTS)/far_port.log
	$(SPARE_CHECK) --def $(LAYOUT_RESULTS)/3_place.def
	$(PORT_CHECK) --def $(LAYOUT_RESULTS)/3_place.def

# The routed layout is checked by default. The checks' include sets a DEF of its own, so only a DEF
# given on the command line or in the environment is taken here.
SPARE_DEF = $(if $(filter command line environment,$(origin DEF)),$(DEF),$(LAYOUT_RESULTS)/6_final.def)

spare-check: $(LAYOUT_WORK)/settings.txt
	$(SPARE_CHECK) --def $(SPARE_DEF)

port-check: $(LAYOUT_WORK)/settings.txt
	$(PORT_CHECK) --def $(SPARE_DEF)

$(LAYOUT_RESULTS)/3_3_place_gp.def: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) \
	  RUN_LOG_NAME_STEM=3_3_write_def LAYOUT_STAGE=3_3_place_gp

check-floorplan: $(LAYOUT_RESULTS)/3_3_place_gp.def

place-picture: $(LAYOUT_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
	  LAYOUT_STAGE=3_place PICTURE=$(LAYOUT_WORK)/place.png

layout-clean:
	rm -rf $(LAYOUT_WORK)
