# POWER AT A STAGE
# make power POWER_STAGE=3_place (ideal clocks, wires from placement), 4_cts or 6_final (extracted).
# The simulator runs the bench's workload on the stage's netlist with core_clk at POWER_PERIOD (ps; the
# build's grade unless given) and writes every toggle of the design; flow/power_report.tcl takes them
# with typical Liberty, and flow/power_breakdown.py groups the result.
POWER_STAGE ?= 3_place
POWER_PERIOD ?= $(CORE_PERIOD)
POWER_PERIOD_NS = $(shell awk 'BEGIN { printf "%.3f", $(POWER_PERIOD) / 1000 }')
POWER_CLOCK_HZ = $(shell awk 'BEGIN { printf "%.6e", 1e12 / $(POWER_PERIOD) }')
POWER_DIR ?= build/power/$(POWER_STAGE)-$(POWER_PERIOD)ps
POWER_RUN ?= +test=workload
POWER_PLUSARGS = $(POWER_RUN) +period_ns=$(POWER_PERIOD_NS)
POWER_NETLIST = build/checks/netlist/$(POWER_STAGE).v
POWER_CLOCKS = $(if $(filter 3_place,$(POWER_STAGE)),ideal,propagated)
POWER_SPEF = $(if $(filter 6_final,$(POWER_STAGE)),$(LAYOUT_RESULTS)/6_final.spef)
POWER_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*))) \
  $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
POWER_BENCH = rtl/fd_pkg.sv $(BENCH_FILES)
POWER_MODELS = build/checks/cells/asap7_cells.v sim/fakeregfile_64x64.sv

.PHONY: power power-breakdown power-test

# The checks' netlist rule finds the stage's DEF by its relative name, so the DEF is made first.
power:
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/$(POWER_STAGE).def
	$(MAKE) --no-print-directory power-breakdown

$(LAYOUT_RESULTS)/4_cts.def: $(LAYOUT_RESULTS)/4_cts.odb flow/write_def.tcl
	$(BACKEND_FLOW) run RUN_SCRIPT=$(abspath flow/write_def.tcl) \
	  RUN_LOG_NAME_STEM=4_write_def LAYOUT_STAGE=4_cts

$(POWER_DIR)/activity.saif: $(POWER_NETLIST) $(POWER_MODELS) checks/power_top.sv \
  $(POWER_BENCH) flow/saif_scope.py
	rm -rf $(@D)/sim
	mkdir -p $(@D)/sim
	printf '%s\n' $(abspath $(POWER_BENCH) $(POWER_MODELS) $(POWER_NETLIST) \
	  checks/power_top.sv) > $(@D)/sim/files.f
	poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -j $(THREADS) \
	  --top-module power_top -f $(@D)/sim/files.f --Mdir $(@D)/sim/obj -o power_sim > $(@D)/sim/build.log 2>&1 \
	  || { tail -20 $(@D)/sim/build.log; exit 1; }
	cd $(@D)/sim && ./obj/power_sim $(POWER_PLUSARGS) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/sim/run.log || { tail -20 $(@D)/sim/run.log; exit 1; }
	grep -q 'core_clk $(POWER_PERIOD_NS) ns' $(@D)/sim/run.log || { echo "the run did not apply $(POWER_PERIOD_NS) ns"; exit 1; }
	$(PYTHON3) flow/saif_scope.py $(@D)/sim/activity.saif power_top $@.new
	rm $(@D)/sim/activity.saif
	mv $@.new $@

$(POWER_DIR)/instances.txt: $(POWER_DIR)/activity.saif $(LAYOUT_RESULTS)/$(POWER_STAGE).def flow/power_report.tcl
	CORE_PERIOD=$(POWER_PERIOD) LEF_FILES="$(CHECK_LEFS)" LIBERTY_FILES="$(POWER_LIBERTY)" DEF=$(LAYOUT_RESULTS)/$(POWER_STAGE).def \
	  SDC=constraints/func.sdc SAIF=$< SCOPE=power_top/tb/dut SPEF=$(POWER_SPEF) \
	  SET_RC=$(CHECKS_PLATFORM)/setRC.tcl CLOCKS=$(POWER_CLOCKS) OUT=$(@D) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/power_report.tcl > $(@D)/power.log 2>&1 \
	  || { grep -v STA-1212 $(@D)/power.log | tail -20; exit 1; }
	grep -q '^POWER REPORT DONE' $(@D)/power.log

power-breakdown: $(POWER_DIR)/instances.txt flow/power_breakdown.py
	$(PYTHON3) flow/power_breakdown.py --instances $< --activity $(POWER_DIR)/activity.tsv \
	  --def $(LAYOUT_RESULTS)/$(POWER_STAGE).def --out $(POWER_DIR) --clock-hz $(POWER_CLOCK_HZ) \
	  --title "Power at $(POWER_STAGE) on the workload, core_clk at $(POWER_PERIOD_NS) ns" > $(POWER_DIR)/breakdown.log
	head -40 $(POWER_DIR)/breakdown.rst

# The report must refuse activity that names no pin of the design: here a scope that the file lacks.
power-test: $(POWER_DIR)/instances.txt
	mkdir -p $(POWER_DIR)/bad-scope
	! CORE_PERIOD=$(POWER_PERIOD) LEF_FILES="$(CHECK_LEFS)" LIBERTY_FILES="$(POWER_LIBERTY)" DEF=$(LAYOUT_RESULTS)/$(POWER_STAGE).def \
	  SDC=constraints/func.sdc SAIF=$(POWER_DIR)/activity.saif SCOPE=power_top/tb SPEF=$(POWER_SPEF) \
	  SET_RC=$(CHECKS_PLATFORM)/setRC.tcl CLOCKS=$(POWER_CLOCKS) OUT=$(POWER_DIR)/bad-scope \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/power_report.tcl > $(POWER_DIR)/bad-scope/power.log 2>&1
	grep -h 'no simulated activity' $(POWER_DIR)/bad-scope/power.log
