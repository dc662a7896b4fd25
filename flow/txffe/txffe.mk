# top level: the partitions are black boxes in synthesis and their views in the layout
PARTITION_VIEWS := build/ffe_half/views
PARTITION_FILES := $(PARTITION_VIEWS)/ffe_half.lef $(PARTITION_VIEWS)/ffe_half_slow.lib \
	$(PARTITION_VIEWS)/ffe_half_fast.lib build/ffe_half/final.gds
TOP_SRAMS := fakeram_256x64 fakeregfile_128x64 fakeram7_64x28

BLACKBOXES_txffe := ffe_half
EQUIV_CLOCKS_txffe := core_clk cap_clk reg_clk
MACRO_LIBS_txffe := $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
MACRO_LEFS_txffe := $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(PARTITION_VIEWS)/ffe_half.lef

build/txffe/placed.def: $(PARTITION_FILES)
build/txffe/placed_timing.rpt: MACRO_LIBS_txffe += $(PARTITION_VIEWS)/ffe_half_slow.lib

# abstract of the L-shaped block
build/txffe/txffe.lef: build/txffe/final.def flow/txffe/abstract.tcl
	ODB=$(call results_dir,txffe)/6_final.odb LEF=$@ $(ROUTER) flow/txffe/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| (tail -20 $(@D)/abstract.log; exit 1)

# bump feed points for sign-off, written with the power grid, and the committed copy that
# the sign-off configuration includes
build/txffe/power_sources.toml: build/txffe/placed.def
	test -f $@

signoff/txffe_power.toml: build/txffe/power_sources.toml
	(echo "# written by flow/txffe/bump_sources.tcl with the top's power grid (build/txffe/power_sources.toml)"; cat $<) > $@

.PHONY: top-placement top-final top-equiv signoff-txffe scan-txffe own-checks
top-placement: build/txffe/placed_timing.rpt
top-final: build/txffe/final.gds build/txffe/txffe.lef build/txffe/power_sources.toml

SIGNOFF_TOP := signoff-txffe scan-txffe own-checks

signoff-txffe: signoff-ffe_half top-final signoff/txffe_power.toml
	signoff run signoff/txffe.toml -j 4

scan-txffe: signoff-txffe
	$(MAKE) $(CHECKS_DIR)/scan/txffe.ok

# the project's own checks across both levels, each also run once on its bad input
# (-k, so that one miss does not hide the others)
own-checks: signoff-txffe
	$(MAKE) -k checks check-faults

# equivalence of the top's placed netlist with its RTL
top-equiv: build/txffe/equiv.ok
