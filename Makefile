THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
-include flow/txffe/txffe.mk
-include flow/checks.mk

.DEFAULT_GOAL := ci

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: ci model-check bench early floorplan placement equiv picture clean final views signoff signoff-ffe_half scan-ffe_half handoff

# libraries and cells
VTS := LVT RVT SLVT
SLOW_LIBS := $(filter-out %FAKE.lib,$(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# configurations: release 1.x's levels (ffe_half, txffe) and the 112.5 GBd grade's
# (ffe_half_g112, txffe_g112), each a level's module, constraints and hook scripts in its own settings
level = $(or $(LEVEL_$(1)),$(1))
level_sdc = constraints/$(call level,$(1)).sdc
design_json = $(or $(DESIGN_JSON_$(1)),designs/$(1).json)
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)) 2> /dev/null)
# core_clk's func period in ps, from the configuration's flow settings; synthesis may take
# another one (SYNTH_PERIOD_PS_name)
period_ps = $(or $(shell sed -n 's/^export CORE_PERIOD_PS = //p' flow/$(1)/config.mk),$(error no CORE_PERIOD_PS in flow/$(1)/config.mk))
synth_period_ps = $(or $(SYNTH_PERIOD_PS_$(1)),$(call period_ps,$(1)))
# the register port's reg_clk to core_clk bound in ps, set only where the front end is mended
reg_port_bound_ps = $(shell sed -n 's/^export REG_PORT_BOUND_PS = //p' flow/$(1)/config.mk)
reg_port_env = $(if $(call reg_port_bound_ps,$(1)),REG_PORT_BOUND_PS=$(call reg_port_bound_ps,$(1)))

# synthesis
build/%/synth.v: $$(call design_json,$$*) $$(call level_sdc,$$*) tools/synth.tcl $$(call rtl_files,$$*)
	rm -rf $(@D)/stages
	mkdir -p $(@D)/stages
	DESIGN=$(call level,$*) SYNTH_DIR=$(@D) SDC_FILE=$(call level_sdc,$*) CORE_PERIOD_PS=$(call synth_period_ps,$*) $(call reg_port_env,$*) \
	RTL_FILES="$(call rtl_files,$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS_$*)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt

# floorplan and global placement, in the stock flow with this project's hooks
# The stock flow's steps run one at a time, also under make -j.
orfs_dir = build/$(1)/orfs
results_dir = $(call orfs_dir,$(1))/results/asap7/$(1)/base
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(call orfs_dir,$(1)) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	-o $(CURDIR)/$(call results_dir,$(1))/1_2_yosys.v -o $(CURDIR)/$(call results_dir,$(1))/1_2_yosys.sdc

build/%/placed.def: build/%/synth.v $$(call level_sdc,$$*) flow/%/config.mk $$(sort $$(wildcard flow/$$*/*.tcl flow/$$(call level,$$*)/*.tcl flow/$$(call level,$$*)/config.mk)) \
		flow/common/scan.tcl flow/common/checks.tcl flow/common/write_views.tcl
	rm -rf $(call orfs_dir,$*)
	mkdir -p $(call results_dir,$*)
	cp build/$*/synth.v $(call results_dir,$*)/1_2_yosys.v
	cp $(call level_sdc,$*) $(call results_dir,$*)/1_2_yosys.sdc
	$(call ORFS,$*) $(CURDIR)/$(call results_dir,$*)/3_3_place_gp.odb
	python3 scripts/check_flow_log.py $(call orfs_dir,$*)/logs/asap7/$*/base
	ODB=$(call results_dir,$*)/2_floorplan.odb DEF=build/$*/floorplan.def $(ROUTER) flow/common/write_views.tcl
	ODB=$(call results_dir,$*)/3_3_place_gp.odb DEF=$@.tmp NETLIST=build/$*/placed.v $(ROUTER) flow/common/write_views.tcl
	mv $@.tmp $@

# clock tree, routing, fill and the final database, from the placement on
late_stages = $(addprefix $(CURDIR)/$(call results_dir,$(1))/,4_* 5_* 6_*)

build/%/final.def: build/%/placed.def flow/$$(call level,$$*)/pre_cts.tcl flow/$$(call level,$$*)/post_cts.tcl
	rm -f $(call late_stages,$*)
	$(call ORFS,$*) $(CURDIR)/$(call results_dir,$*)/6_final.gds
	cp $(call results_dir,$*)/6_final.gds build/$*/final.gds
	cp $(call results_dir,$*)/6_final.def $@

build/%/final.gds: build/%/final.def
	test -f $@

# timing views of a partition configuration, one corner a session, and its abstract, in
# build/CONFIGURATION/views
VIEW_CORNERS := slow:SS typical:TT fast:FF
view_libs = $(filter-out %FAKE.lib %_250407.lib.gz,$(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*)))
views_of = build/$(1)/views/ffe_half.lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/ffe_half_$(word 1,$(subst :, ,$(corner))).lib)
VIEW_DIR := build/ffe_half/views
VIEWS := $(call views_of,ffe_half)

build/%/views/view.sdc: constraints/ffe_half.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

build/%/views/ffe_half.lef: build/%/final.def flow/common/abstract.tcl
	mkdir -p $(@D)
	ODB=$(call results_dir,$*)/6_final.odb LEF=$@ $(ROUTER) flow/common/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| (tail -20 $(@D)/abstract.log; exit 1)

define corner_view
build/%/views/ffe_half_$(1).lib: build/%/final.def build/%/views/view.sdc flow/common/timing_view.tcl
	mkdir -p $$(@D)
	ODB=$$(call results_dir,$$*)/6_final.odb SPEF=$$(call results_dir,$$*)/6_final.spef SDC=$$(@D)/view.sdc \
	CORE_PERIOD_PS=$$(call period_ps,$$*) LIBS="$$(call view_libs,$(2))" LIBRARY=$$@ VIEW=ffe_half_$(1) \
	$$(ROUTER) flow/common/timing_view.tcl > $$(@D)/$(1).log 2>&1 || (tail -20 $$(@D)/$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))

include flow/handoff.mk
include eco/eco.mk
include eco/reg_port/reg_port.mk
include eco/err_insert/err_insert.mk
include eco/lp/lp.mk
include eco/lp/bench.mk
include eco/reg_port/bench.mk
include flow/grade.mk

build/%/placed_timing.rpt: build/%/placed.def
	ODB=$(call results_dir,$*)/3_3_place_gp.odb SDC=$(call level_sdc,$*) CORE_PERIOD_PS=$(call period_ps,$*) $(call reg_port_env,$*) LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$*)" \
	REPORT=$@.tmp $(ROUTER) flow/common/report_timing.tcl
	mv $@.tmp $@

# own checks of the placed design
build/%/floorplan.ok: build/%/placed.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --floorplan build/$*/floorplan.def --def build/$*/placed.def --settings flow/$*/config.mk --design $*
	touch $@

build/%/equiv.ok: build/%/placed.def tools/equiv.sh
	DESIGN=$(call level,$*) RTL_FILES="$(call rtl_files,$*)" BLACKBOXES="$(BLACKBOXES_$*)" LIBS="$(SLOW_LIBS) $(MACRO_LIBS_$*)" \
	CLOCKS="$(or $(EQUIV_CLOCKS_$*),core_clk)" THREADS=$(THREADS) $(EQUIVALENCE) build/$*/placed.v build/$*/stages build/$*/equiv
	touch $@

doc/%_placement.png: build/%/placed.def flow/common/picture.tcl
	LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)" DEF=$< PNG=$@.tmp.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl
	magick $@.tmp.png -colors 16 $@
	rm $@.tmp.png

# routed layouts, with the partition's cells hidden inside its abstract at the top
doc/%_layout.png: build/%/final.def flow/common/picture.tcl
	LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)" DEF=$< PNG=$@.tmp.png WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl
	magick $@.tmp.png -colors 32 $@
	rm $@.tmp.png
PICTURE_WIDTH_ffe_half := 300
PICTURE_WIDTH_txffe := 900

final: build/ffe_half/final.gds
views: $(VIEWS)
floorplan: build/ffe_half/floorplan.ok build/ffe_half_g112/floorplan.ok build/ffe_half_lp/floorplan.ok
placement: build/ffe_half/placed_timing.rpt
equiv: build/ffe_half/equiv.ok
picture: doc/ffe_half_placement.png doc/ffe_half_layout.png doc/txffe_layout.png doc/ffe_half_g112_layout.png doc/txffe_g112_layout.png \
	doc/ffe_half_lp_layout.png doc/txffe_lp_layout.png

# checks in CI, each configuration's in a job of its own, side by side under make -j
# Both levels of a release run the same top testbench. Release 1.0's top runs its testbench and
# coverage here and its mutants only in the whole sign-off, because its RTL and testbench are
# frozen and release 1.1's patched copy of both, which differs in one line of each file it
# patches, runs the mutants in txffe_eco. The grade's base has release 1.1's RTL and testbench,
# so CI gives it the lock, design and early checks, and its testbench at 853 ps runs in the whole
# sign-off. The grade's error insertion top has RTL and a testbench of its own, which CI runs with
# coverage and mutants. Release 3.0's partition has release 1.x's RTL and testbench, which ffe_half runs, so CI
# gives it the lock, design and early checks and the floorplan check; its top has RTL of its own
# under release 1.1's testbench, which CI runs with coverage and mutants.
# the bench builds take about 1 GB each
SIGNOFF_JOBS ?= 5
CI_DIR := build/ci
CI_BENCHES := ffe_half:lock,design,bench,coverage,mutants txffe:lock,design,bench,coverage \
	txffe_eco:lock,design,bench,coverage,mutants ffe_half_g112:lock,design txffe_g112:lock,design \
	txffe_g112_eco:lock,design,bench,coverage,mutants ffe_half_lp:lock,design txffe_lp:lock,design,bench,coverage,mutants
ci_checks = $(word 2,$(subst :, ,$(filter $(1):%,$(CI_BENCHES))))
CI_EARLY := ffe_half:build/ffe_half/placed.def txffe:build/txffe/synth.v \
	ffe_half_g112:build/ffe_half_g112/placed.def txffe_g112:build/txffe_g112/synth.v \
	ffe_half_lp:build/ffe_half_lp/placed.def txffe_lp:build/txffe_lp/synth.v txffe_g112_eco:build/txffe_g112_eco/synth.v
ci_early = $(word 2,$(subst :, ,$(filter $(1):%,$(CI_EARLY))))

CI_BENCH_TARGETS := $(foreach entry,$(CI_BENCHES),bench-$(word 1,$(subst :, ,$(entry))))
CI_EARLY_TARGETS := $(foreach entry,$(CI_EARLY),early-$(word 1,$(subst :, ,$(entry))))
.PHONY: $(CI_BENCH_TARGETS) $(CI_EARLY_TARGETS)
bench: $(CI_BENCH_TARGETS)
$(CI_BENCH_TARGETS): bench-%: $(ECO_DESIGN) $(GRADE_DESIGNS) $(ERR_DESIGN) $(LP_DESIGNS)
	signoff run signoff/$*.toml --only $(call ci_checks,$*) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$*

early: $(CI_EARLY_TARGETS)
$(CI_EARLY_TARGETS): early-%: $$(call ci_early,$$*)
	signoff run signoff/$*.toml --early $<

# reference model and the vectors it writes
model-check:
	python3 -m pytest -q model
	rm -rf build/cases
	python3 model/gen_cases.py build/cases
	diff -r -x 'err_*' build/cases tests/cases

ci: model-check bench floorplan equiv early fault-floorplan-g112 lp-checks

# full sign-off, partition first; the top's include names its own targets in SIGNOFF_TOP
# (make -k signoff goes on past a level that fails)
signoff: disk-space signoff-ffe_half scan-ffe_half $$(SIGNOFF_TOP)

# A whole run of every release writes about 40 GB into build/, so it starts only with room for it.
SIGNOFF_FREE_GB ?= 45
.PHONY: disk-space
disk-space:
	mkdir -p $$(readlink -f build)
	@free=$$(df -Pk build/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	echo "build/ has $$free GB free, the whole run needs $(SIGNOFF_FREE_GB) GB"; \
	if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then echo "FAIL disk-space: free $(SIGNOFF_FREE_GB) GB first"; exit 1; fi

# One process of a top's sign-off run held 8 to 9 GB when the kernel stopped it for memory, with
# four top runs and a partition's run side by side on the machine's 47 GB. So at most three run at a time: the grade's base
# top waits for release 1.0's, and release 2.2's top for release 1.1's, while release 3.1's runs in
# the first three.
signoff-txffe_g112: | signoff-txffe
signoff-txffe_g112_eco: | signoff-txffe_eco

signoff-ffe_half: build/ffe_half/final.gds $(VIEWS)
	signoff run signoff/ffe_half.toml -j 4

scan-ffe_half: signoff-ffe_half
	$(MAKE) $(CHECKS_DIR)/scan/ffe_half.ok

clean:
	rm -rf build/ffe_half build/txffe build/txffe_eco build/eco build/ffe_half_g112 build/txffe_g112 build/eco_err \
		build/txffe_g112_eco build/lp build/ffe_half_lp build/txffe_lp build/power build/signoff build/ci
