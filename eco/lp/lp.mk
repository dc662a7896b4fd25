# release 3.0: power recovery of the 106.25 GBd block, release 1.1's function at 903 ps

# the revision's copy of the sources, made from release 1.1's; only the revision's levels read it
LP_SRC := build/lp/src
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch)) $(REG_PORT_PATCHES)
LP_DESIGNS := $(LP_SRC)/designs/ffe_half_lp.json $(LP_SRC)/designs/txffe_lp.json

# A file whose content does not change keeps its date, so that a change of one patch rebuilds only
# the levels whose sources it touches.
$(LP_SRC)/stamp: $(ECO_DESIGN) $(LP_PATCHES) eco/update_tree.py
	rm -rf $(LP_SRC).fresh
	mkdir -p $(LP_SRC).fresh
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb sim $(LP_SRC).fresh
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC).fresh < $$patch || exit 1; done
	sed -i -E 's#^$(ECO_SRC)/#$(LP_SRC)/#' $(LP_SRC).fresh/tb/files.f
	mkdir -p $(LP_SRC)/designs
	python3 eco/update_tree.py $(LP_SRC).fresh/rtl $(LP_SRC)/rtl
	python3 eco/update_tree.py $(LP_SRC).fresh/tb $(LP_SRC)/tb
	python3 eco/update_tree.py $(LP_SRC).fresh/sim $(LP_SRC)/sim
	rm -rf $(LP_SRC).fresh
	touch $@

$(LP_SRC)/designs/%_lp.json: designs/%_lp.json $(LP_SRC)/stamp eco/relocate.py
	python3 eco/relocate.py $< $@.tmp $(LP_SRC)/ rtl/ tb/ sim/
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

.PHONY: lp-sources
lp-sources: $(LP_DESIGNS)

LEVEL_ffe_half_lp := ffe_half
LEVEL_txffe_lp := txffe
DESIGN_JSON_ffe_half_lp := $(LP_SRC)/designs/ffe_half_lp.json
DESIGN_JSON_txffe_lp := $(LP_SRC)/designs/txffe_lp.json

# top: the revision's partition views and the SRAMs
LP_VIEWS := $(call views_of,ffe_half_lp)
LP_PARTITION_FILES := build/ffe_half_lp/views/ffe_half.lef build/ffe_half_lp/views/ffe_half_slow.lib \
	build/ffe_half_lp/views/ffe_half_fast.lib build/ffe_half_lp/final.gds
BLACKBOXES_txffe_lp := ffe_half
EQUIV_CLOCKS_txffe_lp := core_clk cap_clk reg_clk
MACRO_LIBS_txffe_lp := $(MACRO_LIBS_txffe)
MACRO_LEFS_txffe_lp := $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) build/ffe_half_lp/views/ffe_half.lef
MACRO_LEFS_ffe_half_lp :=
PICTURE_WIDTH_ffe_half_lp := 300
PICTURE_WIDTH_txffe_lp := 900

build/ffe_half_lp/placed.def build/txffe_lp/placed.def: flow/common/spares.tcl flow/ffe_half_g112/post_global_place.tcl \
	flow/txffe_g112/post_global_place.tcl
build/ffe_half_lp/final.def: flow/ffe_half_lp/post_cts.tcl flow/ffe_half_lp/pre_cts.tcl flow/common/recover_power.tcl
build/txffe_lp/final.def: flow/txffe_lp/post_cts.tcl flow/txffe_lp/pre_cts.tcl flow/common/recover_power.tcl
build/txffe_lp/placed.def: $(LP_PARTITION_FILES)
build/txffe_lp/placed_timing.rpt: MACRO_LIBS_txffe_lp += build/ffe_half_lp/views/ffe_half_slow.lib

build/txffe_lp/txffe.lef: build/txffe_lp/final.def flow/txffe/abstract.tcl
	ODB=$(call results_dir,txffe_lp)/6_final.odb LEF=$@ $(ROUTER) flow/txffe/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| (tail -20 $(@D)/abstract.log; exit 1)

build/txffe_lp/power_sources.toml: build/txffe_lp/placed.def
	test -f $@

signoff/txffe_lp_power.toml: build/txffe_lp/power_sources.toml
	(echo "# written by flow/txffe/bump_sources.tcl with the revision's top power grid (build/txffe_lp/power_sources.toml)"; cat $<) > $@

.PHONY: lp lp-final
lp-final: build/ffe_half_lp/final.gds $(LP_VIEWS) build/txffe_lp/final.gds build/txffe_lp/txffe.lef \
	build/txffe_lp/power_sources.toml build/txffe_lp/synth.v
lp: lp-final

# sign-off of the revision, partition first, and the project's own checks on its layouts
.PHONY: signoff-ffe_half_lp scan-ffe_half_lp signoff-txffe_lp own-checks-lp handoff-lp
# The frozen checks start from release 1.x's partition and from release 1.1's routed top.
signoff-ffe_half_lp: build/ffe_half_lp/final.gds $(LP_VIEWS) $(LP_DESIGNS) build/ffe_half/final.def
	signoff run signoff/ffe_half_lp.toml -j 4

scan-ffe_half_lp: signoff-ffe_half_lp
	$(MAKE) build/checks_lp/scan/ffe_half.ok CHECKS_DIR=build/checks_lp HALF_LEVEL=ffe_half_lp TOP_LEVEL=txffe_lp

# The top's power counts the partitions only in a whole run, so its figures are recorded by its
# first whole run, and compared with the record by every later one.
lp_top_record = $(if $(shell grep -s '^txffe_lp,power_mw,' runs/signoff.csv),,--record)
signoff-txffe_lp: signoff-ffe_half_lp lp-final signoff/txffe_lp_power.toml build/txffe_eco/final.def
	signoff run signoff/txffe_lp.toml -j 4 $(lp_top_record)

own-checks-lp: signoff-txffe_lp
	CLOCK_TREE_SRAMS=1 $(MAKE) -k checks TOP_LEVEL=txffe_lp HALF_LEVEL=ffe_half_lp CHECKS_DIR=build/checks_lp BENCH_FILES=$(LP_SRC)/tb/files.f

SIGNOFF_TOP += scan-ffe_half_lp own-checks-lp

# power on the pattern workload, release 1.1's layouts and the revision's, after their whole runs
.PHONY: power-pattern
power-pattern: build/power/txffe_eco_pattern/report.json build/power/txffe_lp_pattern/report.json
build/power/txffe_eco_pattern/report.json: signoff-txffe_eco
build/power/txffe_lp_pattern/report.json: signoff-txffe_lp
build/power/%/report.json: signoff/%.toml
	signoff run signoff/$*.toml --only power -j 4 --out $(@D)

SIGNOFF_TOP += power-pattern

# hand-off views of the revision into build/handoff_lp; the pin order must be release 1.1's
handoff-lp:
	$(MAKE) handoff HANDOFF_TOP=txffe_lp
	$(call pin_order_check,build/handoff_lp/txffe_pins.csv)

# the pattern workload's and the top's own cells' targets, from the sign-off runs' figures, and the
# power breakdown of both releases' tops and partitions
LP_POWER_RUNS := --base build/signoff/txffe_eco/report.json --base-pattern build/power/txffe_eco_pattern/report.json \
	--revision build/signoff/txffe_lp/report.json --revision-pattern build/power/txffe_lp_pattern/report.json
.PHONY: power-targets fault-power-targets power-breakdown
power-targets: power-pattern
	python3 scripts/power_targets.py $(LP_POWER_RUNS)

# bad input: release 1.1's runs in the place of the revision's
fault-power-targets: power-pattern
	mkdir -p build/checks_lp/faults
	$(call expect_failure,python3 scripts/power_targets.py $(subst build/signoff/txffe_lp/,build/signoff/txffe_eco/,\
		$(subst build/power/txffe_lp_pattern/,build/power/txffe_eco_pattern/,$(LP_POWER_RUNS))),build/checks_lp/faults/power_targets.log,^power_targets:.FAIL)

power-breakdown: power-pattern
	python3 scripts/power_breakdown.py --run build/signoff/ffe_half --name "release 1.1 ffe_half"
	python3 scripts/power_breakdown.py --run build/signoff/txffe_eco --name "release 1.1 txffe" \
		--partition build/signoff/ffe_half/report.json --limits signoff/txffe.limits.toml
	python3 scripts/power_breakdown.py --run build/power/txffe_eco_pattern --name "release 1.1 txffe, pattern workload"
	python3 scripts/power_breakdown.py --run build/signoff/ffe_half_lp --name "release 3.0 ffe_half"
	python3 scripts/power_breakdown.py --run build/signoff/txffe_lp --name "release 3.0 txffe" \
		--partition build/signoff/ffe_half_lp/report.json --limits signoff/txffe.limits.toml
	python3 scripts/power_breakdown.py --run build/power/txffe_lp_pattern --name "release 3.0 txffe, pattern workload"

SIGNOFF_TOP += power-targets fault-power-targets power-breakdown

# the revision's own testbench on its RTL and both netlists, the four-state gate check, and their
# bad inputs, once the top's sign-off has written its final netlist
.PHONY: lp-own-tests
lp-own-tests: signoff-txffe_lp
	$(MAKE) -j2 lp-checks lp-bench-release11 lp-bench-synth lp-bench-final

SIGNOFF_TOP += lp-own-tests
