# ECO SELECTION
# A functional ECO is named by ECO_NAME: its patches and design description are in eco/$(ECO_NAME)/,
# its sign-off configuration is signoff/flip_decoder_$(ECO_NAME).toml and its results go to
# build/eco/$(ECO_NAME)/.
ECO_NAME ?=
ECO_TARGETS := eco-source eco-synth eco-patch eco-layout eco-views eco-picture eco-model eco-bench eco-signoff-function \
  eco-checks eco-signoff

.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO_NAME)),)

$(ECO_TARGETS):
	$(error No ECO is defined: give the folder of its patches in eco/, as in make $@ ECO_NAME=name)

else

ECO_DIR := build/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN := eco/$(ECO_NAME)/design.json
ECO_SIGNOFF_CONFIG := signoff/flip_decoder_$(ECO_NAME).toml
ECO_SIGNOFF_DIR := build/signoff/$(basename $(notdir $(ECO_SIGNOFF_CONFIG)))

# A missing input of the named ECO stops make with its name.
eco_input = $(if $(wildcard $(1)),$(1),$(error ECO $(ECO_NAME) has no $(1)))

# ECO SOURCES
# The patches apply to a copy of rtl/, tb/ and model/, which stay as they are.
ECO_COPY = $(ECO_DIR)/src
ECO_RTL = $(ECO_COPY)/rtl/fd_pkg.sv $(filter-out $(ECO_COPY)/rtl/fd_pkg.sv,$(addprefix $(ECO_COPY)/,$(RTL_FILES)))

$(KEYS)/eco-$(ECO_NAME)-source.key: $(RTL_FILES) $(BENCH_FILES) $(wildcard model/*.py) $(ECO_PATCHES) FORCE
	$(call content_key,eco-source $(ECO_NAME))

$(ECO_COPY)/stamp: $(KEYS)/eco-$(ECO_NAME)-source.key
	$(if $(ECO_PATCHES),,$(error ECO $(ECO_NAME) has no patch in eco/$(ECO_NAME)/))
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model $(ECO_COPY)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY) < $$patch || exit 1; done
	cp $< $@

# ECO SYNTHESIS
# The patched RTL is synthesized with the project's script and settings. Its netlist is the
# equivalence reference of the ECO and the source of the patch.
ECO_SYNTH = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH)/flip_decoder.v

$(ECO_RTL): $(ECO_COPY)/stamp ;

$(KEYS)/eco-$(ECO_NAME)-synth.key: $(ECO_RTL) $(SDC_FUNC) tools/synth.tcl $(STACK_STAMP) FORCE
	$(call content_key,units=$(UNITS))

$(ECO_NETLIST): $(KEYS)/eco-$(ECO_NAME)-synth.key
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(ECO_RTL)) > $(@D)/files.f
	gatesyn tools/synth.tcl $(UNITS) $(@D)/files.f $(SDC_FUNC) $(@D) $(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log || true

# A register that a spare flop carries keeps the spare's name in the layout, so the reference of the
# sign-off's equivalence check names it after the spare too (eco/NAME/registers.tsv).
ECO_REGISTERS := $(wildcard eco/$(ECO_NAME)/registers.tsv)
ECO_SPARE_NETLIST = $(ECO_SYNTH)/flip_decoder_spares.v

$(ECO_SPARE_NETLIST): $(ECO_NETLIST) $(ECO_REGISTERS) flow/eco_rename.py
	$(if $(ECO_REGISTERS),,$(error ECO $(ECO_NAME) has no registers.tsv))
	$(PYTHON3) flow/eco_rename.py $(ECO_NETLIST) $(ECO_REGISTERS) --out $@.new
	mv $@.new $@

# PATCH
ECO_LEFS = $(addprefix $(STACK_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach flavour,L R SL,\
  $(wildcard $(STACK_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib*)))

$(ECO_DIR)/patch.tcl: $(SYNTH_NETLIST) $(ECO_NETLIST) $(LAYOUT_RESULTS)/6_final.v flow/eco_patch.py
	$(PYTHON3) flow/eco_patch.py --frozen $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	  --layout $(LAYOUT_RESULTS)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	  --out $@.new --report $(ECO_DIR)/patch.txt
	mv $@.new $@

# ECO LAYOUT
# The ECO's layout folder starts from the routed database of the main flow. Its later stages, from
# the final report on, are the flow's own, run with LAYOUT_DIR set to this folder.
ECO_LAYOUT := $(ECO_DIR)/flow
ECO_RESULTS = $(abspath $(ECO_LAYOUT))/results/asap7/flip_decoder/base
ECO_REPORTS = $(abspath $(ECO_LAYOUT))/reports/asap7/flip_decoder/base
ECO_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(ECO_LAYOUT)) NUM_CORES=$(ROUTE_THREADS) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc
ECO_RECORD = $(abspath $(ECO_LAYOUT))/eco_record.txt

# New clock gates drive their flops through ECO_CLOCK_BUFFER, the tree builder's usual leaf buffer.
ECO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
ECO_ROUTE_ITERATIONS := 24
ECO_SHORT_NET_UM := 30

# A metal-only ECO wires spare cells by eco/$(ECO_NAME)/wiring.tsv, and its new nets carry the ECO's name.
ECO_WIRING := $(wildcard eco/$(ECO_NAME)/wiring.tsv)
ECO_NET_PREFIX = $(ECO_NAME)_
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER := M5

# These rules stay out of the recursive make that finishes the ECO layout, where the flow's own
# rule for 6_1_fill.odb names the same file.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))
$(KEYS)/eco-$(ECO_NAME)-apply.key: flow/eco_apply.tcl flow/eco_procs.tcl $(ECO_DIR)/patch.tcl FORCE
	$(call content_key,eco-apply $(ECO_CLOCK_BUFFER) $(ECO_ROUTE_ITERATIONS))

$(KEYS)/eco-$(ECO_NAME)-timing.key: flow/eco_timing.tcl flow/eco_procs.tcl FORCE
	$(call content_key,eco-timing $(ECO_ROUTE_ITERATIONS) $(ECO_SHORT_NET_UM))

# The constraints do not change, so the start's are also those of the routed ECO layout (5_route.sdc).
$(ECO_RESULTS)/6_0_start.odb: $(LAYOUT_RESULTS)/6_final.odb
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $@

ifeq ($(ECO_WIRING),)
$(ECO_RESULTS)/6_0_routed.odb: $(ECO_RESULTS)/6_0_start.odb $(KEYS)/eco-$(ECO_NAME)-apply.key
	rm -f $(ECO_RESULTS)/6_0_[pr]* $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final* $(ECO_RECORD)
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=6_0_eco_apply \
	  ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) ECO_RECORD=$(ECO_RECORD).apply \
	  ECO_SCAN_START=$(BACKEND_REPORTS)/scan_chains.tsv ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_routed.odb $(KEYS)/eco-$(ECO_NAME)-timing.key
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final*
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=6_0_eco_timing \
	  ECO_RECORD=$(ECO_RECORD).apply ECO_RECORD_OUT=$(ECO_RECORD) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  ECO_SHORT_NET_UM=$(ECO_SHORT_NET_UM)

else
# METAL-ONLY ECO
# Spare cells are wired by the table, and only the changed nets are routed, on ECO_BOTTOM_LAYER to
# ECO_TOP_LAYER, in a session that holds every other wire. Their wiring is then spliced into the
# DEF of the wired layout, so that every other net keeps its start wires exactly.
$(KEYS)/eco-$(ECO_NAME)-wire.key: flow/eco_spare_wire.tcl $(ECO_WIRING) FORCE
	$(call content_key,eco-wire $(ECO_NET_PREFIX))

$(KEYS)/eco-$(ECO_NAME)-route.key: flow/eco_spare_route.tcl flow/grt_layers.tcl FORCE
	$(call content_key,eco-route $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER) $(ECO_ROUTE_ITERATIONS))

$(ECO_RESULTS)/6_0_wired.def: $(ECO_RESULTS)/6_0_start.odb $(KEYS)/eco-$(ECO_NAME)-wire.key
	rm -f $(ECO_RESULTS)/6_0_[wnr]* $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final* $(ECO_RECORD)*
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_spare_wire.tcl) RUN_LOG_NAME_STEM=6_0_eco_wire \
	  ECO_WIRING=$(abspath $(ECO_WIRING)) ECO_NET_PREFIX=$(ECO_NET_PREFIX) ECO_RECORD=$(ECO_RECORD).wire \
	  ECO_SCAN_START=$(BACKEND_REPORTS)/scan_chains.tsv

$(ECO_RESULTS)/6_0_nets.def: $(ECO_RESULTS)/6_0_wired.def $(KEYS)/eco-$(ECO_NAME)-route.key
	rm -f $(ECO_RESULTS)/6_0_nets.def $(ECO_RESULTS)/6_0_routed.def $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final*
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_spare_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route \
	  ECO_RECORD=$(ECO_RECORD).wire ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

$(ECO_RESULTS)/6_0_routed.def: $(ECO_RESULTS)/6_0_wired.def $(ECO_RESULTS)/6_0_nets.def flow/eco_splice.py
	$(PYTHON3) flow/eco_splice.py --held $(ECO_RESULTS)/6_0_wired.def --routed $(ECO_RESULTS)/6_0_nets.def \
	  --record $(ECO_RECORD).wire --top-layer $(ECO_TOP_LAYER) --out $@.new > $(ECO_RECORD).splice
	mv $@.new $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_routed.def flow/eco_spare_load.tcl
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final*
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_spare_load.tcl) RUN_LOG_NAME_STEM=6_0_eco_load
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cat $(ECO_RECORD).wire $(ECO_RECORD).splice > $(ECO_RECORD)
endif
endif

# The flow's own rules finish the ECO layout: final report, DEF, GDS, views and picture.
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) -o $(ECO_RESULTS)/6_1_fill.odb

# OWN CHECKS
# Scan shift through the ECO's chain report, four-state reset of the patched RTL and of the ECO
# netlist, SLVT share, clock tree at SS and FF, Liberty views and the IR split of its sign-off.
ECO_CHECKS = $(MAKE) --no-print-directory -f checks/checks.mk CHECKS_RESULTS=$(ECO_RESULTS) \
  CHECKS_BUILD=$(ECO_DIR)/checks DEF=$(ECO_RESULTS)/6_final.def NETLIST=$(ECO_DIR)/checks/netlist/6_final.v \
  SPEF=$(ECO_RESULTS)/6_final.spef SCAN_REPORT=$(ECO_REPORTS)/scan_chains.tsv CHECK_RTL="$(ECO_RTL)" \
  GATE_NETLIST=$(ECO_DIR)/checks/netlist/6_final.v

# TARGETS
eco-source: $(ECO_COPY)/stamp

eco-synth: $(ECO_NETLIST) $(if $(ECO_REGISTERS),$(ECO_SPARE_NETLIST))

eco-patch: $(ECO_DIR)/patch.tcl
	cat $(ECO_DIR)/patch.txt

eco-layout: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) gds gds-test route-picture

eco-views: eco-layout
	$(ECO_MAKE) views

# A picture of the changed nets' wires and the spare group of a metal-only ECO, drawn from its DEF
ECO_PICTURE ?= doc/eco_$(ECO_NAME).png
eco-picture:
	$(PYTHON3) flow/eco_picture.py --def $(ECO_RESULTS)/6_final.def --record $(ECO_RECORD) \
	  --lef $(filter-out %tech_1x_201209.lef,$(ECO_LEFS)) --picture $(ECO_PICTURE)

# the patched model's decoder tests, the framing rule's among them
eco-model: $(ECO_COPY)/stamp
	cd $(ECO_COPY)/model && $(PYTHON3) -m unittest -v test_model.DecoderTest

eco-bench: $(ECO_COPY)/stamp
	$(PYTHON3) tools/bench.py --design $(call eco_input,$(ECO_DESIGN)) --simulator poppy --out $(ECO_DIR)/bench

eco-signoff-function: $(ECO_COPY)/stamp
	$(MAKE) --no-print-directory eco-model
	signoff run $(call eco_input,$(ECO_SIGNOFF_CONFIG)) --only lock,design,bench

eco-checks: $(ECO_COPY)/stamp
	status=0; \
	$(ECO_CHECKS) scan-shift four-state slvt-share clock-tree || status=1; \
	$(ECO_CHECKS) clock-tree CLOCK_CORNER=FF || status=1; \
	$(ECO_MAKE) liberty-check LIBERTY_WORK=$(ECO_DIR)/libcheck LIBERTY_REPORT=$(ECO_DIR)/checks/liberty/liberty_check.txt \
	  || status=1; \
	$(ECO_MAKE) ir-split IR_SIGNOFF=$(ECO_SIGNOFF_DIR) IR_SPLIT_DIR=$(ECO_DIR)/checks/ir-split || status=1; \
	$(if $(ECO_WIRING),$(MAKE) --no-print-directory eco-metal-checks || status=1;) \
	exit $$status

# A metal-only ECO also times the paths through every changed net at SS and FF in both modes, holds the
# spare groups that it left alone complete, the ports' cells at their pins and the abstract equal to the
# start's, lists the mask layers that changed (none at M1 or below), and proves the routed netlist equal
# to the patched RTL.
ECO_START_VIEWS = $(abspath build/flow)/views
ECO_MASKS = $(ECO_DIR)/checks/masks

.PHONY: eco-metal-checks eco-masks eco-masks-test
eco-metal-checks: eco-masks-test
	$(MAKE) --no-print-directory $(LAYOUT_WORK)/settings.txt
	status=0; \
	for corner in SS FF; do for mode in func shift; do \
	  $(ECO_CHECKS) eco-paths CLOCK_CORNER=$$corner MODE=$$mode ECO_RECORD=$(ECO_RECORD) || status=1; \
	done; done; \
	$(ECO_CHECKS) eco-paths-test ECO_RECORD=$(ECO_RECORD) || status=1; \
	$(PYTHON3) flow/check_floorplan.py --spares-only --spares-in-use --settings $(LAYOUT_WORK)/settings.txt \
	  --def $(ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory port-check DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	$(ECO_CHECKS) lef-compare REFERENCE_LEF=$(ECO_START_VIEWS)/flip_decoder.lef \
	  LEF=$(abspath $(ECO_LAYOUT))/views/flip_decoder.lef || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory equivalence-final equivalence-final-test RTL_FILES="$(ECO_RTL)" \
	  FINAL_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_WORK=$(ECO_DIR)/equivalence/final \
	  FINAL_FAULT_WORK=$(ECO_DIR)/equivalence/final-fault SYNTH_DIR=$(ECO_SYNTH) || status=1; \
	exit $$status

eco-masks:
	mkdir -p $(ECO_MASKS)
	$(PYTHON3) flow/mask_compare.py compare $(LAYOUT_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --lyt $(KIT_LYT) --report $(ECO_MASKS)/mask_compare.txt

# The comparison must pass its own small cases, find no change in the start against itself, refuse a
# copy of the start with one box on M1, and name M5 alone in one with a box there.
eco-masks-test:
	mkdir -p $(ECO_MASKS)
	$(PYTHON3) flow/mask_compare.py selftest --lyt $(KIT_LYT)
	$(PYTHON3) flow/mask_compare.py compare $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_RESULTS)/6_final.gds --lyt $(KIT_LYT) \
	  | tail -1 | grep -qx 'MASK COMPARE PASS: changed layers none'
	$(PYTHON3) flow/mask_compare.py plant $(LAYOUT_RESULTS)/6_final.gds $(ECO_MASKS)/m1.gds --layer M1 --lyt $(KIT_LYT)
	$(PYTHON3) flow/mask_compare.py plant $(LAYOUT_RESULTS)/6_final.gds $(ECO_MASKS)/m5.gds --layer M5 --lyt $(KIT_LYT)
	! $(PYTHON3) flow/mask_compare.py compare $(LAYOUT_RESULTS)/6_final.gds $(ECO_MASKS)/m1.gds --lyt $(KIT_LYT) \
	  > $(ECO_MASKS)/m1.log 2>&1
	grep '^MASK COMPARE FAIL' $(ECO_MASKS)/m1.log
	$(PYTHON3) flow/mask_compare.py compare $(LAYOUT_RESULTS)/6_final.gds $(ECO_MASKS)/m5.gds --lyt $(KIT_LYT) \
	  > $(ECO_MASKS)/m5.log 2>&1
	grep -qx 'MASK COMPARE PASS: changed layers M5 50/0' $(ECO_MASKS)/m5.log
	rm -f $(ECO_MASKS)/m1.gds $(ECO_MASKS)/m5.gds

# The whole sign-off of the ECO layout, then its own checks
eco-signoff: eco-views eco-synth
	status=0; \
	signoff run $(call eco_input,$(ECO_SIGNOFF_CONFIG)) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

endif
