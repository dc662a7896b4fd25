# release 1.1: the register front end's reset ECO on release 1.0's routed top

# patched copy of the sources
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/designs/txffe.json

$(ECO_DESIGN): designs/txffe.json $(ECO_PATCHES) eco/relocate.py $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb designs $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#^(rtl|tb)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/files.f
	python3 eco/relocate.py $(ECO_SRC)/designs/txffe.json $@.tmp $(ECO_SRC)/
	mv $@.tmp $@

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# the patched RTL, synthesized as the top was, for equivalence
build/txffe_eco/synth.v: $(ECO_DESIGN) constraints/txffe.sdc tools/synth.tcl
	rm -rf $(@D)/stages
	mkdir -p $(@D)/stages
	DESIGN=txffe SYNTH_DIR=$(@D) SDC_FILE=constraints/txffe.sdc CORE_PERIOD_PS=$(call period_ps,txffe) \
	RTL_FILES="$(call eco_files)" BLACKBOXES="$(BLACKBOXES_txffe)" \
	SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS_txffe)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt
eco_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

# the ECO on release 1.0's routed top
ECO_RESULTS := build/txffe_eco/orfs/results/asap7/txffe/base
ECO_GATE_CELL := AND2x2_ASAP7_75t_R
top_setting = $(shell sed -n 's/^export $(1) = //p' flow/txffe/config.mk)

$(ECO_RESULTS)/6_1_fill.odb: build/txffe/final.def eco/eco.tcl $(PARTITION_FILES)
	rm -rf build/txffe_eco/orfs
	mkdir -p $(@D) build/txffe_eco/reports
	cp $(call results_dir,txffe)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	START_ODB=$(call results_dir,txffe)/6_final.odb OUT_ODB=$@.tmp SDC=constraints/txffe.sdc CORE_PERIOD_PS=$(call period_ps,txffe) \
	SLOW_LIBS="$(call corner_libs,SS) $(PARTITION_VIEWS)/ffe_half_slow.lib $(MACRO_LIBS_txffe)" \
	FAST_LIBS="$(call corner_libs,FF) $(PARTITION_VIEWS)/ffe_half_fast.lib $(MACRO_LIBS_txffe)" \
	PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" ECO_GATE_CELL=$(ECO_GATE_CELL) \
	HOLD_SLACK_MARGIN=$(call top_setting,HOLD_SLACK_MARGIN) REPORT_DIR=build/txffe_eco/reports \
	MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	FILL_CELLS="$(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))" \
	$(ROUTER) eco/eco.tcl > build/txffe_eco/eco.log 2>&1 || (tail -30 build/txffe_eco/eco.log; exit 1)
	grep -E "^(sampler|fill and decap|cells added|nets rerouted)" build/txffe_eco/eco.log
	mv $@.tmp $@

# final report, netlist, parasitics and GDS of the ECO's database, in the stock flow
build/txffe_eco/final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds
	cp $(ECO_RESULTS)/6_final.gds build/txffe_eco/final.gds
	cp $(ECO_RESULTS)/6_final.def $@
ORFS_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/txffe/config.mk WORK_HOME=$(CURDIR)/build/txffe_eco/orfs \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

build/txffe_eco/final.gds: build/txffe_eco/final.def
	test -f $@

.PHONY: eco
eco: build/txffe_eco/final.gds build/txffe_eco/synth.v

# sign-off of the ECO, after the partition's, and the project's own checks on its layout
signoff-txffe_eco: signoff-ffe_half eco signoff/txffe_power.toml
	signoff run signoff/txffe_eco.toml -j 4

own-checks-eco: signoff-txffe_eco
	$(MAKE) -k checks TOP_LEVEL=txffe_eco CHECKS_DIR=build/checks_eco BENCH_FILES=$(ECO_SRC)/tb/files.f

SIGNOFF_TOP += signoff-txffe_eco own-checks-eco
.PHONY: signoff-txffe_eco own-checks-eco

# hand-off views from the ECO's layout, into build/handoff_eco
build/txffe_eco/txffe.lef: build/txffe_eco/final.def flow/txffe/abstract.tcl
	ODB=$(ECO_RESULTS)/6_final.odb LEF=$@ $(ROUTER) flow/txffe/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| (tail -20 $(@D)/abstract.log; exit 1)

# The pin order must be release 1.0's, as kept in runs/ without its first line.
pin_order_check = tail -n +2 runs/txffe_pins.csv | cmp -s - $(1) && echo "pin order equals release 1.0's" \
	|| (echo "FAIL pin_order: $(1) differs from release 1.0's in runs/txffe_pins.csv"; exit 1)

.PHONY: handoff-eco fault-pin-order
handoff-eco:
	$(MAKE) handoff HANDOFF_TOP=txffe_eco
	$(call pin_order_check,build/handoff_eco/txffe_pins.csv)
	$(MAKE) fault-pin-order

# bad input: the ECO's pin order with its first two pins swapped
fault-pin-order:
	mkdir -p $(FAULTS_DIR)
	awk 'NR == 2 { first = $$0; next } NR == 3 { print; print first; next } { print }' \
		build/handoff_eco/txffe_pins.csv > $(FAULTS_DIR)/pins_swapped.csv
	$(call expect_failure,$(call pin_order_check,$(FAULTS_DIR)/pins_swapped.csv),$(FAULTS_DIR)/pin_order.log,^FAIL.pin_order)
