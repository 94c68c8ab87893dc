# SYNTHESIS
# The Liberty files come from the derived platform, which the sources' key already covers.
build/synth/u%/flip_decoder.v: $(KEYS)/synth-u%.key
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	gatesyn tools/synth.tcl $* $(@D)/files.f $(SDC_FUNC) $(@D) $(THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log || true

# EQUIVALENCE
build/equivalence/synth-u%/pass: $(KEYS)/equivalence-synth-u%.key
	rm -f $@
	tools/equivalence.sh $* build/synth/u$*/flip_decoder.v build/synth/u$*/files.f build/equivalence/synth-u$* \
	  build/synth/u$*/stages
	touch $@

# The placement database is in the layout tool's own format, so its netlist is written there.
$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(@D)
	PLACED_DB=$(PLACED_DB) NETLIST=$(abspath $@).new laypnr -no_init -exit -threads $(THREADS) \
	  tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }
	mv $@.new $@

build/equivalence/place/pass: $(KEYS)/equivalence-place.key
	rm -f $@
	tools/equivalence.sh $(UNITS) $(PLACED_NETLIST) $(SYNTH_DIR)/files.f build/equivalence/place $(SYNTH_DIR)/stages --scan
	touch $@

# TESTBENCH
build/bench/pass: $(KEYS)/bench.key
	rm -f $@
	$(PYTHON3) tools/bench.py --simulator poppy --out build/bench
	touch $@
