# release 2.1: per-lane error insertion on the grade's top, laid out again with the mended register front end

# second patched copy, made from release 1.1's with the model; only txffe_g112_eco reads it
ERR_SRC := build/eco_err/src
ERR_PATCHES := $(sort $(wildcard eco/err_insert/*.patch)) $(REG_PORT_PATCHES)
ERR_DESIGN := $(ERR_SRC)/designs/txffe_g112_eco.json

$(ERR_DESIGN): designs/txffe_g112_eco.json $(ECO_DESIGN) $(ERR_PATCHES) eco/relocate.py $(wildcard model/*.py)
	rm -rf $(ERR_SRC)
	mkdir -p $(ERR_SRC)/designs
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb model $(ERR_SRC)
	for patch in $(ERR_PATCHES); do patch -s -p1 -d $(ERR_SRC) < $$patch || exit 1; done
	sed -i -E 's#^$(ECO_SRC)/#$(ERR_SRC)/#' $(ERR_SRC)/tb/files.f
	python3 eco/relocate.py $< $@.tmp $(ERR_SRC)/ rtl/ tb/ model/
	mv $@.tmp $@

.PHONY: err-sources
err-sources: $(ERR_DESIGN)

# the top laid out again from the patched RTL, with the grade top's settings and spare clusters
LEVEL_txffe_g112_eco := txffe
DESIGN_JSON_txffe_g112_eco := $(ERR_DESIGN)
BLACKBOXES_txffe_g112_eco := ffe_half
EQUIV_CLOCKS_txffe_g112_eco := core_clk cap_clk reg_clk
MACRO_LIBS_txffe_g112_eco := $(MACRO_LIBS_txffe)
MACRO_LEFS_txffe_g112_eco = $(MACRO_LEFS_txffe_g112)
PICTURE_WIDTH_txffe_g112_eco := 900
ERR_RESULTS = $(call results_dir,txffe_g112_eco)

# the grade's partition files are named in grade.mk, which is read later
build/txffe_g112_eco/placed.def: $$(GRADE_PARTITION_FILES) flow/common/spares.tcl flow/txffe_g112/config.mk \
	flow/txffe_g112/post_global_place.tcl
build/txffe_g112_eco/final.def: flow/txffe_g112/post_cts.tcl
build/txffe_g112_eco/placed_timing.rpt: MACRO_LIBS_txffe_g112_eco += build/ffe_half_g112/views/ffe_half_slow.lib

build/txffe_g112_eco/power_sources.toml: build/txffe_g112_eco/placed.def
	test -f $@

.PHONY: err-layout
err-layout: build/txffe_g112_eco/final.gds build/txffe_g112_eco/synth.v build/txffe_g112_eco/txffe.lef

# sign-off of the top, after the grade partition's, and the project's own checks on its layout
.PHONY: signoff-txffe_g112_eco own-checks-g112-eco
# The top's power counts the partitions only in a whole run, so its figures are recorded by the
# first whole run of its layout, and compared with the record by every later one. Its frozen check
# starts from the grade's base top, so that top is routed first.
err_top_record = $(if $(shell grep -s '^txffe_g112_eco,power_mw,' runs/signoff.csv),,--record)
signoff-txffe_g112_eco: signoff-ffe_half_g112 err-layout signoff/txffe_g112_power.toml $(ERR_DESIGN) \
	build/txffe_g112/final.def
	signoff run signoff/txffe_g112_eco.toml -j 4 $(err_top_record)

own-checks-g112-eco: signoff-txffe_g112_eco
	$(MAKE) -k checks TOP_LEVEL=txffe_g112_eco HALF_LEVEL=ffe_half_g112 CHECKS_DIR=build/checks_g112_eco \
		BENCH_FILES=$(ERR_SRC)/tb/files.f

SIGNOFF_TOP += signoff-txffe_g112_eco own-checks-g112-eco

# the top's abstract, for the hand-off
build/txffe_g112_eco/txffe.lef: build/txffe_g112_eco/final.def flow/txffe/abstract.tcl
	ODB=$(ERR_RESULTS)/6_final.odb LEF=$@ $(ROUTER) flow/txffe/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| (tail -20 $(@D)/abstract.log; exit 1)

include eco/err_insert/bench.mk
