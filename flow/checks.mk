SIGNOFF_DIR ?= build/signoff
CHECKS_DIR ?= build/checks
# the sign-off runs whose layouts the checks read (txffe, txffe_eco for the ECO or txffe_g112 for
# the 112.5 GBd grade, with ffe_half or ffe_half_g112), and the four-state run's sources
TOP_LEVEL ?= txffe
HALF_LEVEL ?= ffe_half
# core_clk's period in ps: the partition configuration's
CHECK_PERIOD_PS = $(call period_ps,$(HALF_LEVEL))
# the register port's bound, set where the top's front end is mended
CHECK_REG_PORT_ENV = $(call reg_port_env,$(TOP_LEVEL))
BENCH_FILES ?= tb/files.f

level_netlist = $(SIGNOFF_DIR)/$(1)/layout/final.v
level_spef = $(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef
level_report = $(SIGNOFF_DIR)/$(1)/report.json

# libraries of the flat sessions
CHECK_MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
CHECK_LEFS = $(CELL_LEFS) $(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_MACRO_LIBS = $(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The kit also holds a later SIMPLE library at FF, which sign-off does not read.
KIT_LIB_PARTS := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
corner_libs = $(foreach vt,$(VTS),$(foreach part,$(KIT_LIB_PARTS),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(part)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(part)))))
SCAN_MODELS := sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeram7_64x28.v

.PHONY: checks check-faults FORCE
FORCE:

checks: $(foreach session,func_SS func_FF shift_SS shift_FF,$(CHECKS_DIR)/flat/$(session).ok) \
	$(CHECKS_DIR)/skew_report.txt $(CHECKS_DIR)/vt_share.ok $(CHECKS_DIR)/ir_sum.ok \
	$(CHECKS_DIR)/scan/ffe_half.ok $(CHECKS_DIR)/scan/txffe.ok $(CHECKS_DIR)/xcheck.ok

# flat timing, with the clock tree and the forwarded buses in the func sessions
flat_session = MODE=$(word 1,$(subst _, ,$(2))) CORNER=$(word 2,$(subst _, ,$(2))) OUT_DIR=$(3) SDC=constraints/txffe.sdc \
	CORE_PERIOD_PS=$(CHECK_PERIOD_PS) $(CHECK_REG_PORT_ENV) TOP_NETLIST=$(call level_netlist,$(TOP_LEVEL)) HALF_NETLIST=$(call level_netlist,$(HALF_LEVEL)) \
	TOP_SPEF=$(call level_spef,$(TOP_LEVEL),$(word 2,$(subst _, ,$(2)))) HALF_SPEF=$(1) \
	LEFS="$(CHECK_LEFS)" LIBS="$(call corner_libs,$(word 2,$(subst _, ,$(2)))) $(CHECK_MACRO_LIBS)" \
	$(ROUTER) scripts/flat_timing.tcl

$(CHECKS_DIR)/flat/%.ok: FORCE
	rm -f $@
	mkdir -p $(@D)
	$(call flat_session,$(call level_spef,$(HALF_LEVEL),$(word 2,$(subst _, ,$*))),$*,$(@D)) > $(@D)/$*.log 2>&1 \
		|| (grep -E "^(flat|clock_tree|skew_report|FAIL|Error)" $(@D)/$*.log; exit 1)
	grep -E "^(flat|clock_tree) " $(@D)/$*.log
	touch $@

$(CHECKS_DIR)/skew_report.txt: $(CHECKS_DIR)/flat/func_SS.ok $(CHECKS_DIR)/flat/func_FF.ok
	cat $(CHECKS_DIR)/flat/skew_SS.txt $(CHECKS_DIR)/flat/skew_FF.txt > $@
	cat $@

# SLVT share and IR drop of both levels
$(CHECKS_DIR)/vt_share.ok: FORCE
	rm -f $@
	mkdir -p $(@D)
	python3 scripts/vt_share.py --top txffe --level ffe_half=$(call level_netlist,$(HALF_LEVEL)) --level txffe=$(call level_netlist,$(TOP_LEVEL))
	touch $@

$(CHECKS_DIR)/ir_sum.ok: FORCE
	rm -f $@
	mkdir -p $(@D)
	python3 scripts/ir_sum.py ffe_half=$(call level_report,$(HALF_LEVEL)) txffe=$(call level_report,$(TOP_LEVEL))
	touch $@

# scan shift through every chain
SCAN_CHAINS_ffe_half := 4
SCAN_CHAINS_txffe := 6
SCAN_NETLISTS_ffe_half = $(call level_netlist,$(HALF_LEVEL))
SCAN_NETLISTS_txffe = $(call level_netlist,$(TOP_LEVEL)) $(call level_netlist,$(HALF_LEVEL))
scan_shift = python3 scripts/scan_shift/prepare.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
		$(foreach model,$(SCAN_MODELS),--model $(model)) --out $(3) \
	&& $(SIMULATE) -f $(3)/files.f --top scan_tb -GCHAINS=$(SCAN_CHAINS_$(1)) -GFLOPS=$$(cat $(3)/flops) > $(3)/sim.log 2>&1; \
	status=$$?; grep -E "^(chain|scan flops|SCAN)" $(3)/sim.log || tail -20 $(3)/sim.log; exit $$status

$(CHECKS_DIR)/scan/%.ok: FORCE
	rm -f $@
	$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$(CHECKS_DIR)/scan/$*)
	touch $@

# bad inputs, on which each check must fail with the lines given
FAULTS_DIR := $(CHECKS_DIR)/faults
expect_failure = ( $(1) ) > $(2) 2>&1; status=$$?; grep -E "^(FAIL|flat|clock_tree|chain|scan|SCAN|level|ffe_half|txffe|total|rail|VDD|VSS|vt_share|ir_sum)" $(2); \
	for pattern in $(3); do grep -qE "$$pattern" $(2) || status=0; done; \
	if [ $$status -eq 0 ]; then echo "no failure on the bad input, see $(2)"; exit 1; fi

.PHONY: fault-flat fault-vt-share fault-ir-sum fault-scan-shift fault-xcheck
check-faults: fault-flat fault-vt-share fault-ir-sum fault-scan-shift fault-xcheck

# every resistance and capacitance of the partition twenty times over
fault-flat:
	mkdir -p $(FAULTS_DIR)/flat
	awk '/^\*D_NET/ { $$3 *= 20 } /^\*(CAP|RES)/ { scale = 1 } /^\*(CONN|END|D_NET)/ { scale = 0 } scale && NF >= 3 && $$1 ~ /^[0-9]+$$/ { $$NF *= 20 } { print }' \
		$(call level_spef,ffe_half,SS) > $(FAULTS_DIR)/flat/ffe_half_SS.spef
	$(call expect_failure,$(call flat_session,$(FAULTS_DIR)/flat/ffe_half_SS.spef,func_SS,$(FAULTS_DIR)/flat),$(FAULTS_DIR)/flat/func_SS.log,^FAIL.flat_timing ^FAIL.clock_tree ^FAIL.skew_report)

# every cell of the partition taken as SLVT
fault-vt-share:
	mkdir -p $(FAULTS_DIR)
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /g' $(call level_netlist,ffe_half) > $(FAULTS_DIR)/ffe_half_slvt.v
	$(call expect_failure,python3 scripts/vt_share.py --top txffe --level ffe_half=$(FAULTS_DIR)/ffe_half_slvt.v --level txffe=$(call level_netlist,$(TOP_LEVEL)),$(FAULTS_DIR)/vt_share.log,^vt_share:.FAIL)

fault-ir-sum:
	mkdir -p $(FAULTS_DIR)
	$(call expect_failure,python3 scripts/ir_sum.py ffe_half=tests/faults/ir_sum/ffe_half.json txffe=tests/faults/ir_sum/txffe.json,$(FAULTS_DIR)/ir_sum.log,^ir_sum:.FAIL)

# the first scan input of the partition tied low, which cuts its chain
fault-scan-shift:
	mkdir -p $(FAULTS_DIR)/scan
	sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(call level_netlist,ffe_half) > $(FAULTS_DIR)/scan/ffe_half_cut.v
	$(call expect_failure,$(call scan_shift,ffe_half,$(FAULTS_DIR)/scan/ffe_half_cut.v,$(FAULTS_DIR)/scan/ffe_half),$(FAULTS_DIR)/scan.log,^SCAN.FAIL)

# four-state run: no control output unknown after reset
xcheck_run = $(SIMULATE) -f $(1) --top txffe_tb +test=xcheck > $(2) 2>&1; \
	status=$$?; grep -E "(ERROR|BENCH)" $(2) || tail -20 $(2); \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(2); then echo "FAIL xcheck: see $(2)"; exit 1; fi

.PHONY: xcheck fault-xcheck
xcheck: $(CHECKS_DIR)/xcheck.ok
$(CHECKS_DIR)/xcheck.ok: FORCE
	rm -f $@
	mkdir -p $(@D)
	$(call xcheck_run,$(BENCH_FILES),$(CHECKS_DIR)/xcheck.log)
	touch $@

# the register front end's read data register without its reset
fault-xcheck:
	mkdir -p $(FAULTS_DIR)/xcheck
	sed -E '/if \(!reg_srst_n\) begin/,/end else/{/rdata_out <= .0;/d}' rtl/reg_if.sv > $(FAULTS_DIR)/xcheck/reg_if.sv
	! cmp -s rtl/reg_if.sv $(FAULTS_DIR)/xcheck/reg_if.sv
	sed 's|^rtl/reg_if.sv$$|$(FAULTS_DIR)/xcheck/reg_if.sv|' tb/files.f > $(FAULTS_DIR)/xcheck/files.f
	$(call expect_failure,$(call xcheck_run,$(FAULTS_DIR)/xcheck/files.f,$(FAULTS_DIR)/xcheck/sim.log),$(FAULTS_DIR)/xcheck.log,^FAIL.xcheck unknown.after.reset)

# short excerpts of the last sign-off reports, for the records (RUN_COMMIT names the run's commit)
.PHONY: excerpts
excerpts: runs/signoff_ffe_half.txt runs/signoff_txffe.txt runs/signoff_txffe_eco.txt runs/signoff_ffe_half_g112.txt runs/signoff_txffe_g112.txt \
	runs/signoff_txffe_g112_eco.txt runs/signoff_ffe_half_lp.txt runs/signoff_txffe_lp.txt
runs/signoff_%.txt: FORCE
	test -n "$(RUN_COMMIT)"
	python3 scripts/report_excerpt.py $(call level_report,$*) $(RUN_COMMIT) > $@.tmp
	mv $@.tmp $@
