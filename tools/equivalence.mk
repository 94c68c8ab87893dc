# ROUTED NETLIST
# The routed netlist is compared as the placed one is, and the target also requires the checker's report
# to show every compare point proved. The spare groups need no setting: their flops drive nothing, so with
# free registers they form no compare point, and the checker keeps them.
FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
FINAL_WORK ?= build/equivalence/final
FINAL_FAULT_WORK ?= build/equivalence/final-fault

$(FINAL_WORK)/inputs.key: $(FINAL_NETLIST) $(RTL_FILES) tools/equivalence.sh FORCE
	$(call content_key,units=$(UNITS))

$(FINAL_WORK)/pass: $(FINAL_WORK)/inputs.key
	rm -f $@
	tools/equivalence.sh $(UNITS) $(FINAL_NETLIST) $(SYNTH_DIR)/files.f $(FINAL_WORK) $(SYNTH_DIR)/stages \
	  --scan --all-proved
	touch $@

# PLANTED FAULT
# Only exit 1, a difference found, counts. No answer or a refused job must not pass the test.
equivalence-final-test: $(FINAL_NETLIST)
	status=0; \
	tools/equivalence.sh $(UNITS) $(FINAL_NETLIST) $(SYNTH_DIR)/files.f $(FINAL_FAULT_WORK) $(SYNTH_DIR)/stages \
	  --scan --all-proved --plant-fault || status=$$?; \
	if [[ $$status != 1 ]]; then echo "equivalence-final-test: exit $$status, where the fault must give 1"; \
	  exit 1; fi
	@echo "equivalence-final-test: the planted fault is found"

# TARGETS
.PHONY: equivalence-final equivalence-final-test

equivalence-final: $(FINAL_WORK)/pass
