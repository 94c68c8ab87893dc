.DEFAULT_GOAL := all
SHELL := /bin/bash
.DELETE_ON_ERROR:

# SETTINGS
UNITS ?= $(shell sed -n 's/.*localparam int UNITS = \([0-9]*\).*/\1/p' rtl/fd_pkg.sv)
TRIAL_UNITS := 3 4
THREADS ?= 4
PYTHON3 ?= python3
FLOW_HOME ?= /opt/orfs/flow
# Speed grade: the one layout is built at the 0.9 ns grade, and the constraints read the core clock's
# period in ps from CORE_PERIOD. The 1.0 GHz configuration times the same layout at 1000.
export CORE_PERIOD ?= 900

# SOURCES
RTL_FILES := rtl/fd_pkg.sv $(filter-out rtl/fd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_FILES := $(sort $(wildcard sim/*.sv))
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/*.svh))
CASE_FILES := $(sort $(wildcard tests/cases/*.hex))
SDC_FUNC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/flip_decoder.toml
SIGNOFF_FAST_CONFIG := signoff/flip_decoder_fast.toml
SIGNOFF_COMMON := signoff/flip_decoder_common.toml

# PLATFORM
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STACK_DIR := build/platform/asap7_m7
STACK_STAMP := build/platform/asap7_m7.stamp
export PLATFORM_DIR := $(abspath $(STACK_DIR))

# RESULTS
# The layout include reads these names, and the sign-off configuration names the same files.
SYNTH_DIR = build/synth/u$(UNITS)
SYNTH_NETLIST = $(SYNTH_DIR)/flip_decoder.v
LAYOUT_DIR := build/flow
LAYOUT_SDC := $(SDC_FUNC)
LAYOUT_NETLIST = $(SYNTH_NETLIST)
LAYOUT_PLATFORM := $(STACK_DIR)
LAYOUT_THREADS := $(THREADS)
LAYOUT_RESULTS = $(abspath $(LAYOUT_DIR))/results/asap7/flip_decoder/base
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def
PLACED_DB = $(LAYOUT_RESULTS)/3_place.odb
PLACED_NETLIST = build/equivalence/place/flip_decoder.v
KEYS := build/keys
.SECONDARY:

# CONTENT KEYS
# A key file holds the hash of a stage's input files and settings. It is rewritten only when that hash
# changes, so a stage runs again when the content of its inputs changes and never for a date alone.
define content_key
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(KEYS)/stack.key: flow/stack/derive_platform.py FORCE
	@mkdir -p $(@D)
	@{ sha256sum $<; cd $(KIT_PLATFORM) && find . -type f -print0 | sort -z | xargs -0 sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KEYS)/synth-u%.key: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(STACK_STAMP) FORCE
	$(call content_key,units=$* period=$(CORE_PERIOD))

$(KEYS)/equivalence-synth-u%.key: build/synth/u%/flip_decoder.v $(RTL_FILES) tools/equivalence.sh FORCE
	$(call content_key,units=$*)

$(KEYS)/equivalence-place.key: $(PLACED_NETLIST) $(RTL_FILES) tools/equivalence.sh FORCE
	$(call content_key,units=$(UNITS))

$(KEYS)/bench.key: design.json $(RTL_FILES) $(SIM_FILES) $(BENCH_FILES) $(CASE_FILES) tools/bench.py FORCE
	$(call content_key,bench)

# STACK
$(STACK_STAMP): $(KEYS)/stack.key
	$(PYTHON3) flow/stack/derive_platform.py derive $(STACK_DIR) --kit $(KIT_PLATFORM)
	cp $< $@

# The seven-layer check must refuse the kit as installed and a derived copy with one via put back.
build/platform/check-test.log: $(STACK_STAMP)
	rm -rf build/platform/bad
	cp -a $(STACK_DIR) build/platform/bad
	echo "set_layer_rc -via V7 -resistance 8.20E-03" >> build/platform/bad/setRC.tcl
	! $(PYTHON3) flow/stack/derive_platform.py check build/platform/bad --kit $(KIT_PLATFORM) > $@.new 2>&1
	! $(PYTHON3) flow/stack/derive_platform.py check $(KIT_PLATFORM) --kit $(KIT_PLATFORM) >> $@.new 2>&1
	$(PYTHON3) flow/stack/derive_platform.py check $(STACK_DIR) --kit $(KIT_PLATFORM) >> $@.new 2>&1
	rm -rf build/platform/bad
	mv $@.new $@

# SYNTHESIS TRIAL
build/synth/trial.txt: $(foreach units,$(TRIAL_UNITS),build/synth/u$(units)/flip_decoder.v)
	$(PYTHON3) tools/trial_table.py $(TRIAL_UNITS) > $@
	cat $@

# LAYOUT AND TOOL RULES
include $(sort $(wildcard tools/*.mk))
include checks/checks.mk

# TARGETS
.PHONY: all stack stack-test synth synth-trial equivalence equivalence-place bench early placed-checks signoff-function signoff ci clean

stack: $(STACK_STAMP)

stack-test: build/platform/check-test.log
	cat $<

synth: $(SYNTH_NETLIST)

synth-trial: build/synth/trial.txt

equivalence: build/equivalence/synth-u$(UNITS)/pass

equivalence-place: build/equivalence/place/pass

bench: build/bench/pass

# The function group runs once, on the 1.0 GHz configuration: both configurations share the design, the
# bench and its runs, and the 0.9 ns one is checked here for its lock and design entries.
signoff-function:
	@grep -q '^units = "$(UNITS)"' $(SIGNOFF_COMMON) || { echo "$(SIGNOFF_COMMON) names other UNITS than rtl/fd_pkg.sv ($(UNITS))"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	signoff run $(SIGNOFF_FAST_CONFIG) --only lock,design --out build/signoff/flip_decoder_fast.function

# scan shift, four-state reset and SLVT share of the placed design; its clock tree is not built yet
placed-checks: $(PLACED_DEF)
	$(MAKE) --no-print-directory scan-shift four-state slvt-share

early: $(PLACED_DEF)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) || status=1; \
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(PLACED_DEF) || status=1; \
	exit $$status

# MODEL
# The code check, the schedule checks, the pipeline model and the model's tests all run, and the
# target fails if any of them fails.
build/model/code_search: model/code_search.c
	@mkdir -p $(@D)
	gcc -O2 -Wall -o $@ $<

.PHONY: model
model: build/model/code_search
	status=0; \
	$(PYTHON3) model/fd_code.py --program build/model/code_search || status=1; \
	$(PYTHON3) model/fd_schedule.py || status=1; \
	$(PYTHON3) model/fd_pipeline.py || status=1; \
	$(PYTHON3) model/test_model.py || status=1; \
	exit $$status

# CI
# Each step runs once; a step whose input step failed is counted as failed without running.
CI_STEPS := model signoff-function gating-check stack-test synth place equivalence-place early check-floorplan \
  placed-checks
CI_NEEDS := place:synth equivalence-place:place early:place check-floorplan:place placed-checks:place

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  need=""; \
	  for pair in $(CI_NEEDS); do [[ $${pair%%:*} == $$step ]] && need=$${pair#*:}; done; \
	  if [[ -n $$need && " $$failures " == *" $$need "* ]]; then \
	    echo "ci: $$step not run, because $$need failed"; failed=$$((failed + 1)); failures="$$failures $$step"; continue; \
	  fi; \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    tail -3 build/ci/$$step.log; echo "ci: $$step passed ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    tail -30 build/ci/$$step.log; echo "ci: $$step failed ($$(( $$(date +%s) - start )) s, build/ci/$$step.log)"; \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" > build/ci/summary.txt; \
	cat build/ci/summary.txt; \
	[[ $$failed -eq 0 ]]

# Every result from the committed files
ALL_TARGETS += stack stack-test synth equivalence bench gds gds-test views
all: $(ALL_TARGETS)

# SIGN-OFF
# The one layout, built at the 0.9 ns grade, is signed off in both configurations: the 1.0 GHz grade
# (signoff/flip_decoder.toml) and the 0.9 ns grade (signoff/flip_decoder_fast.toml). The own checks then
# run on its netlist, parasitics and views: scan shift, four-state reset after its planted fault (a
# power-up APB reset of one pclk edge), SLVT share, clock tree at SS and FF with its skew bound of 35 ps after
# its planted fault, Liberty views against flat timing after their planted fault, the split of each
# grade's IR drop by layer after its planted fault, the spare groups and the ports' cells of the routed
# layout, equivalence of the routed netlist with every compare point proved, after its planted fault, the
# gating check and the banks' power-up check with their planted faults (these two kill the sign-off's
# surviving mutants 22 and 103 in the gate enables), every kind of gate enable at SS at both periods and
# at FF, the counter snapshot's age, a core reset with counts in flight and resets between clock edges at
# both periods, the supply feed of each grade, each with its planted fault, the bench's runs at 0.9 ns
# (the sign-off runs them at the design's 1.0 ns) with its planted fault, and the power of the routed
# layout on the workload at both periods (with its planted fault) and on the merge run.
FINAL_DEF = $(LAYOUT_RESULTS)/6_final.def

signoff: gds gds-test views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=$$?; \
	signoff run $(SIGNOFF_FAST_CONFIG) || status=$$?; \
	$(MAKE) --no-print-directory scan-shift four-state slvt-share clock-tree \
	  DEF=$(FINAL_DEF) NETLIST=build/checks/netlist/6_final.v SPEF=$(LAYOUT_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory four-state-test || status=1; \
	$(MAKE) --no-print-directory clock-tree-test \
	  DEF=$(FINAL_DEF) SPEF=$(LAYOUT_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory clock-tree CLOCK_CORNER=FF \
	  DEF=$(FINAL_DEF) SPEF=$(LAYOUT_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory liberty-check-test || status=1; \
	$(MAKE) --no-print-directory ir-split ir-split-test || status=1; \
	$(MAKE) --no-print-directory ir-split ir-split-test IR_SIGNOFF=build/signoff/flip_decoder_fast \
	  IR_SPLIT_DIR=build/checks/ir-split-fast || status=1; \
	$(MAKE) --no-print-directory spare-check port-check || status=1; \
	$(MAKE) --no-print-directory equivalence-final equivalence-final-test || status=1; \
	$(MAKE) --no-print-directory gating-check gating-check-test bank-powerup bank-powerup-test || status=1; \
	$(MAKE) --no-print-directory gate-enables CLOCK_CORNER=SS MODE=func || status=1; \
	$(MAKE) --no-print-directory gate-enables CLOCK_CORNER=SS MODE=func CORE_PERIOD=1000 || status=1; \
	$(MAKE) --no-print-directory gate-enables CLOCK_CORNER=FF MODE=func gate-enables-test || status=1; \
	$(MAKE) --no-print-directory snapshot-age snapshot-age-test reset-in-flight reset-in-flight-test || status=1; \
	$(MAKE) --no-print-directory snapshot-age SNAPSHOT_PERIOD_NS=1.0 || status=1; \
	$(MAKE) --no-print-directory reset-in-flight RESET_PERIOD_NS=1.0 || status=1; \
	$(MAKE) --no-print-directory reset-edges reset-edges-test || status=1; \
	$(MAKE) --no-print-directory reset-edges RESET_EDGES_PERIOD_NS=1.0 || status=1; \
	$(MAKE) --no-print-directory bench-fast bench-fast-test || status=1; \
	$(MAKE) --no-print-directory supply-feed supply-feed-test || status=1; \
	$(MAKE) --no-print-directory supply-feed SUPPLY_RUN=build/signoff/flip_decoder || status=1; \
	$(MAKE) --no-print-directory power power-test POWER_STAGE=6_final POWER_PERIOD=900 || status=1; \
	$(MAKE) --no-print-directory power POWER_STAGE=6_final POWER_PERIOD=1000 || status=1; \
	$(MAKE) --no-print-directory power POWER_STAGE=6_final POWER_PERIOD=900 POWER_RUN=+test=merge \
	  POWER_DIR=build/power/6_final_merge-900ps || status=1; \
	exit $$status

clean:
	rm -rf build/platform build/synth build/equivalence build/bench build/keys build/ci build/signoff $(LAYOUT_DIR)
