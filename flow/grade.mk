# release 2.0: the 112.5 GBd grade (core_clk at 853 ps), release 1.1's RTL laid out again in
# release 1.x's outline, floorplan and pins

LEVEL_ffe_half_g112 := ffe_half
LEVEL_txffe_g112 := txffe

# design descriptions, pointed at the patched copy of the sources (release 1.1's RTL and testbench)
GRADE_DESIGNS := $(ECO_SRC)/designs/ffe_half_g112.json $(ECO_SRC)/designs/txffe_g112.json
DESIGN_JSON_ffe_half_g112 := $(ECO_SRC)/designs/ffe_half_g112.json
DESIGN_JSON_txffe_g112 := $(ECO_SRC)/designs/txffe_g112.json

$(ECO_SRC)/designs/%_g112.json: designs/%_g112.json $(ECO_DESIGN) eco/relocate.py
	python3 eco/relocate.py $< $@.tmp $(ECO_SRC)/
	mv $@.tmp $@

.PHONY: grade-sources
grade-sources: $(GRADE_DESIGNS)

# The partition's netlist is release 1.x's synthesis (at 903 ps): synthesis at 853 ps gave 1.1%
# more cell area, which the outline cannot take (runs/g112_measure.rst).
SYNTH_PERIOD_PS_ffe_half_g112 := 903

# top: the grade's partition views, the SRAMs
GRADE_VIEWS := $(call views_of,ffe_half_g112)
GRADE_PARTITION_FILES := build/ffe_half_g112/views/ffe_half.lef build/ffe_half_g112/views/ffe_half_slow.lib \
	build/ffe_half_g112/views/ffe_half_fast.lib build/ffe_half_g112/final.gds
BLACKBOXES_txffe_g112 := ffe_half
EQUIV_CLOCKS_txffe_g112 := core_clk cap_clk reg_clk
MACRO_LIBS_txffe_g112 := $(MACRO_LIBS_txffe)
MACRO_LEFS_txffe_g112 := $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) build/ffe_half_g112/views/ffe_half.lef
MACRO_LEFS_ffe_half_g112 :=
PICTURE_WIDTH_ffe_half_g112 := 300
PICTURE_WIDTH_txffe_g112 := 900

build/txffe_g112/placed.def: $(GRADE_PARTITION_FILES)

# the base of release 2.1: spare cells at both levels, fixed after global placement
build/ffe_half_g112/placed.def build/txffe_g112/placed.def: flow/common/spares.tcl
build/ffe_half_g112/final.def: flow/ffe_half_g112/post_cts.tcl
build/txffe_g112/final.def: flow/txffe_g112/post_cts.tcl
build/txffe_g112/placed_timing.rpt: MACRO_LIBS_txffe_g112 += build/ffe_half_g112/views/ffe_half_slow.lib

build/txffe_g112/txffe.lef: build/txffe_g112/final.def flow/txffe/abstract.tcl
	ODB=$(call results_dir,txffe_g112)/6_final.odb LEF=$@ $(ROUTER) flow/txffe/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| (tail -20 $(@D)/abstract.log; exit 1)

build/txffe_g112/power_sources.toml: build/txffe_g112/placed.def
	test -f $@

signoff/txffe_g112_power.toml: build/txffe_g112/power_sources.toml
	(echo "# written by flow/txffe/bump_sources.tcl with the grade's top power grid (build/txffe_g112/power_sources.toml)"; cat $<) > $@

.PHONY: grade grade-placement grade-final fault-floorplan-g112
grade-placement: build/ffe_half_g112/placed_timing.rpt build/ffe_half_g112/floorplan.ok
grade-final: build/ffe_half_g112/final.gds $(GRADE_VIEWS) build/txffe_g112/final.gds build/txffe_g112/txffe.lef \
	build/txffe_g112/power_sources.toml build/txffe_g112/synth.v
grade: grade-final

# bad inputs of the floorplan check: the grade's floorplan with every scan flop at the largest
# drive, which takes the cell area with the spares over 52.5% of the core, its settings with a
# taller core, and its placement with one spare cell no longer fixed
fault-floorplan-g112: build/ffe_half_g112/floorplan.ok
	mkdir -p $(FAULTS_DIR)
	sed -E 's/ SDFHx[123]_ASAP7/ SDFHx4_ASAP7/' build/ffe_half_g112/floorplan.def > $(FAULTS_DIR)/ffe_half_g112_floorplan.def
	$(call expect_failure,python3 scripts/check_floorplan.py --floorplan $(FAULTS_DIR)/ffe_half_g112_floorplan.def \
		--def build/ffe_half_g112/placed.def --settings flow/ffe_half_g112/config.mk --design ffe_half_g112,$(FAULTS_DIR)/floorplan_g112.log,^FAIL.cell.area)
	sed -E -e 's#^include .*#include flow/ffe_half/config.mk#' -e 's#^(export CORE_AREA = .*) 125.55$$#\1 126.0#' \
		flow/ffe_half_g112/config.mk > $(FAULTS_DIR)/ffe_half_g112_config.mk
	! cmp -s flow/ffe_half_g112/config.mk $(FAULTS_DIR)/ffe_half_g112_config.mk
	$(call expect_failure,python3 scripts/check_floorplan.py --floorplan build/ffe_half_g112/floorplan.def \
		--def build/ffe_half_g112/placed.def --settings $(FAULTS_DIR)/ffe_half_g112_config.mk --design ffe_half_g112,$(FAULTS_DIR)/floorplan_g112_boxes.log,^FAIL.CORE_AREA)
	sed -E '0,/^( *- spare_\S+ \S+ \+ )FIXED/s//\1PLACED/' build/ffe_half_g112/placed.def > $(FAULTS_DIR)/ffe_half_g112_placed.def
	$(call expect_failure,python3 scripts/check_floorplan.py --floorplan build/ffe_half_g112/floorplan.def \
		--def $(FAULTS_DIR)/ffe_half_g112_placed.def --settings flow/ffe_half_g112/config.mk --design ffe_half_g112,$(FAULTS_DIR)/floorplan_g112_spares.log,^FAIL.1.spare.cells.not.fixed)

# sign-off of the grade, partition first, and the project's own checks on its layouts
.PHONY: signoff-ffe_half_g112 scan-ffe_half_g112 signoff-txffe_g112 own-checks-g112 handoff-g112
# The frozen checks start from release 1.x's partition and from release 1.1's routed top.
signoff-ffe_half_g112: build/ffe_half_g112/final.gds $(GRADE_VIEWS) $(GRADE_DESIGNS) build/ffe_half/final.def
	signoff run signoff/ffe_half_g112.toml -j 4

scan-ffe_half_g112: signoff-ffe_half_g112
	$(MAKE) build/checks_g112/scan/ffe_half.ok CHECKS_DIR=build/checks_g112 HALF_LEVEL=ffe_half_g112 TOP_LEVEL=txffe_g112

signoff-txffe_g112: signoff-ffe_half_g112 grade-final signoff/txffe_g112_power.toml build/txffe_eco/final.def
	signoff run signoff/txffe_g112.toml -j 4

own-checks-g112: signoff-txffe_g112
	$(MAKE) -k checks TOP_LEVEL=txffe_g112 HALF_LEVEL=ffe_half_g112 CHECKS_DIR=build/checks_g112 BENCH_FILES=$(ECO_SRC)/tb/files.f

SIGNOFF_TOP += signoff-ffe_half_g112 scan-ffe_half_g112 signoff-txffe_g112 own-checks-g112

# hand-off views of the grade, release 2.1's: the ECO's top with the base's partition, into
# build/handoff_g112; the pin order must be release 1.1's, which is release 1.0's, as kept in runs/
handoff-g112:
	$(MAKE) handoff HANDOFF_TOP=txffe_g112_eco
	$(call pin_order_check,build/handoff_g112/txffe_pins.csv)
