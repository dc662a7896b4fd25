# Release 2.1's metal-only ECO on the grade base's routed top, as it was built from commit
# a55ae33: spare cells found and connected by query, the changed nets routed on M2 to M4 with
# every other wire held, and their wiring spliced back. The mended register front end is laid out
# again from its RTL, so nothing includes this file; it needs err_insert.mk and the grade's rules.

# the patched RTL, synthesized as the grade's top was, for equivalence
build/txffe_g112_eco/synth.v: $(ERR_DESIGN) constraints/txffe.sdc tools/synth.tcl
	rm -rf $(@D)/stages
	mkdir -p $(@D)/stages
	DESIGN=txffe SYNTH_DIR=$(@D) SDC_FILE=constraints/txffe.sdc CORE_PERIOD_PS=$(call period_ps,txffe_g112) \
	RTL_FILES="$(call err_files)" BLACKBOXES="$(BLACKBOXES_txffe)" \
	SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS_txffe)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(@D)/synth_results.txt
err_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ERR_DESIGN))

# the change on the base's routed top: spare cells found and connected by query, the changed
# nets routed on M2 to M4 with every other wire held, and their wiring spliced back
ERR_WORK := build/txffe_g112_eco/work
ERR_SYMBOL := 1
ERR_TOP_LAYER := M4
ERR_LEFS = $(CELL_LEFS) $(MACRO_LEFS_txffe_g112)
ERR_LIBS = SLOW_LIBS="$(call corner_libs,SS) $(GRADE_VIEWS_DIR)/ffe_half_slow.lib $(MACRO_LIBS_txffe)" \
	FAST_LIBS="$(call corner_libs,FF) $(GRADE_VIEWS_DIR)/ffe_half_fast.lib $(MACRO_LIBS_txffe)"
GRADE_VIEWS_DIR := build/ffe_half_g112/views

$(ERR_WORK)/patched.def: build/txffe_g112/final.def eco/err_insert/eco.tcl eco/err_insert/find_nets.tcl $(GRADE_PARTITION_FILES)
	mkdir -p $(@D)
	START_ODB=$(call results_dir,txffe_g112)/6_final.odb SPEF=$(call results_dir,txffe_g112)/6_final.spef \
	SDC=constraints/txffe.sdc CORE_PERIOD_PS=$(call period_ps,txffe_g112) $(ERR_LIBS) PLATFORM_DIR=$(PLATFORM_DIR) \
	ERR_SYMBOL=$(ERR_SYMBOL) ECO_TOP_LEVEL=$(subst M,,$(ERR_TOP_LAYER)) REPEATER_SPACING=70 \
	CHANGED_NETS=$(@D)/changed_nets.txt PATCHED_DEF=$@.tmp \
	$(ROUTER) eco/err_insert/eco.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)
	grep -E "^(paths|  |term|latest|write|access|decode|lane|spare cells used|nets rerouted)" $(@D)/eco.log
	mv $@.tmp $@

$(ERR_WORK)/routed.def: $(ERR_WORK)/patched.def eco/err_insert/route_held.tcl
	LEFS="$(ERR_LEFS)" PATCHED_DEF=$< CHANGED_NETS=$(@D)/changed_nets.txt MIN_ROUTING_LAYER=M2 \
	ECO_TOP_LAYER=$(ERR_TOP_LAYER) REPORT_DIR=$(@D) ROUTED_DEF=$@.tmp \
	$(ROUTER) eco/err_insert/route_held.tcl > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; exit 1)
	grep -E "^nets held|DRT-0199|GRT-0018" $(@D)/route.log | tail -3
	mv $@.tmp $@

$(ERR_RESULTS)/6_1_fill.odb: $(ERR_WORK)/routed.def eco/err_insert/splice.py eco/err_insert/read_layout.tcl
	python3 eco/err_insert/splice.py --patched $(ERR_WORK)/patched.def --routed $< --nets $(ERR_WORK)/changed_nets.txt \
		--out $(ERR_WORK)/spliced.def
	rm -rf build/txffe_g112_eco/orfs
	mkdir -p $(@D)
	cp $(call results_dir,txffe_g112)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	LEFS="$(ERR_LEFS)" DEF=$(ERR_WORK)/spliced.def ODB=$@.tmp $(ROUTER) eco/err_insert/read_layout.tcl \
		> $(ERR_WORK)/read_layout.log 2>&1 || (tail -20 $(ERR_WORK)/read_layout.log; exit 1)
	mv $@.tmp $@

# final report, netlist, parasitics and GDS of the ECO's database, in the stock flow, and the
# new paths on the routed layout
ORFS_ERR = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/txffe_g112_eco/config.mk WORK_HOME=$(CURDIR)/build/txffe_g112_eco/orfs \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

build/txffe_g112_eco/final.def: $(ERR_RESULTS)/6_1_fill.odb
	$(ORFS_ERR) do-6_report
	$(ORFS_ERR) do-gds
	cp $(ERR_RESULTS)/6_final.gds build/txffe_g112_eco/final.gds
	ODB=$(ERR_RESULTS)/6_final.odb SPEF=$(ERR_RESULTS)/6_final.spef SDC=constraints/txffe.sdc \
	CORE_PERIOD_PS=$(call period_ps,txffe_g112) $(ERR_LIBS) WORD_BITS="$(ERR_WORD_BITS)" \
	$(ROUTER) eco/err_insert/paths.tcl > $(ERR_WORK)/paths.log 2>&1 || (tail -20 $(ERR_WORK)/paths.log; exit 1)
	sed -n '/^endpoint/,/^endpoints:/p' $(ERR_WORK)/paths.log | tee $(ERR_WORK)/paths.txt
	cp $(ERR_RESULTS)/6_final.def $@
ERR_WORD_BITS = $(shell echo $$((2 * $(ERR_SYMBOL)))) $(shell echo $$((2 * $(ERR_SYMBOL) + 1)))

build/txffe_g112_eco/final.gds: build/txffe_g112_eco/final.def
	test -f $@

.PHONY: err-eco
err-eco: build/txffe_g112_eco/final.gds build/txffe_g112_eco/synth.v

# the table of spare clusters for the integration notes
doc/spare_clusters.rst: build/ffe_half_g112/final.def build/txffe_g112/final.def build/txffe_g112_eco/final.def scripts/spare_table.py
	python3 scripts/spare_table.py --level ffe_half_g112=build/ffe_half_g112/final.def \
		--level txffe_g112=build/txffe_g112/final.def --eco txffe_g112=build/txffe_g112_eco/final.def --out $@
