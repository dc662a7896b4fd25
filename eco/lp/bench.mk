# release 3.0: the revision's own testbench on its RTL copy and its netlists, the four-state check
# of its clock gate enables, and the bad inputs on which these checks must fail

include tools/simulate.mk

LP_BENCH_DIR := build/lp/bench
lp_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# runs, each with its own plusargs, with reg_clk and cap_clk faster than their own rate, and the gate
# test once more at the clocks' own periods (the testbench's defaults, those of the constraints)
LP_RUNS := gates restart sourcechange memories abort core_resets capture_resets front_resets gates_paced
LP_PLUSARGS_gates := +test=gates +census
LP_PLUSARGS_gates_paced := +test=gates +census
LP_PLUSARGS_restart := +test=restart
LP_PLUSARGS_sourcechange := +test=sourcechange
LP_PLUSARGS_memories := +test=memories
LP_PLUSARGS_abort := +test=abort
LP_PLUSARGS_core_resets := +test=stateresets +reset=core
LP_PLUSARGS_capture_resets := +test=stateresets +reset=capture
LP_PLUSARGS_front_resets := +test=stateresets +reset=front
LP_CLOCKS := +reg_ns=0.5 +cap_ns=1.5
lp_clocks = $(if $(filter %_paced,$(1)),,$(LP_CLOCKS))

# sources: the kit's cell models, the SRAM models that check their clock gates, the design and the
# testbench
LP_KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
LP_SRAM_MODELS = $(addprefix $(LP_SRC)/sim/,fakeram_256x64.v fakeregfile_128x64.v fakeram7_64x28.v)
LP_TB_SOURCES = $(addprefix $(LP_SRC)/tb/,txffe_tb_pkg.sv txffe_scoreboard.sv txffe_cap_source.sv)
LP_TB_FILES := $(addprefix tests/lp/,gate_census_pkg.sv gate_census.sv gate_xcheck.sv txffe_lp_tb.sv)
lp_file_list = printf '%s\n' $(LP_KIT_MODELS) $(LP_SRAM_MODELS) $(1) $(LP_TB_SOURCES) $(2) > $(3)

# the revision's RTL copy, and release 1.1's, whose SRAM clocks are not gated
$(LP_BENCH_DIR)/rtl/files.f: $(LP_DESIGNS) FORCE
	mkdir -p $(@D)
	$(call lp_file_list,$(call lp_design_files,$(LP_SRC)/designs/txffe_lp.json),$(LP_TB_FILES),$@)

$(LP_BENCH_DIR)/release11/files.f: $(ECO_DESIGN) $(LP_DESIGNS) FORCE
	mkdir -p $(@D)
	$(call lp_file_list,$(call lp_design_files,$(ECO_DESIGN)),$(LP_TB_FILES),$@)
LP_PLUSARGS_release11 := +sram_ungated

# Netlists with their kit cells renamed to the regular threshold voltage, whose models the kit has
# alone, as the scan shift check does. A top netlist without the partition takes the partition's
# RTL unless LP_HALF_NETLIST names its netlist.
LP_NETLIST_synth = build/txffe_lp/synth.v
LP_HALF_NETLIST_synth =
LP_NETLIST_final = $(call level_netlist,txffe_lp)
LP_HALF_NETLIST_final = $(call level_netlist,ffe_half_lp)
LP_NETLIST_netlist = $(LP_NETLIST)
LP_HALF_NETLIST_netlist = $(LP_HALF_NETLIST)

$(LP_BENCH_DIR)/%/files.f: $(LP_DESIGNS) FORCE
	test -n "$(LP_NETLIST_$*)"
	mkdir -p $(@D)
	rm -f $(@D)/netlist*.v
	index=0; for netlist in $(LP_NETLIST_$*) $(LP_HALF_NETLIST_$*); do \
		test -f $$netlist || { echo "FAIL lp-bench: no netlist $$netlist"; exit 1; }; \
		sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $$netlist > $(@D)/netlist$$index.v || exit 1; \
		index=$$((index + 1)); done
	$(call lp_file_list,$(@D)/netlist*.v $(if $(LP_HALF_NETLIST_$*),,$(call lp_design_files,$(LP_SRC)/designs/ffe_half_lp.json)),$(LP_TB_FILES),$@)

# one run; its log ends with the simulator's exit status, and the summary judges it
$(LP_BENCH_DIR)/%.log: $$(@D)/files.f FORCE
	$(SIMULATE_RUN) -f $(@D)/files.f --top txffe_lp_tb $(LP_PLUSARGS_$(notdir $*)) $(call lp_clocks,$(notdir $*)) \
		$(LP_PLUSARGS_$(notdir $(@D))) > $@.tmp 2>&1; echo "exit $$?" >> $@.tmp
	mv $@.tmp $@

lp_logs = $(foreach run,$(LP_RUNS),$(LP_BENCH_DIR)/$(1)/$(run).log)
lp_passed = grep -q "^exit 0$$" $(1) && grep -q "^BENCH PASS" $(1)
lp_first_error = grep -m1 -E "ERROR|scoreboard:|BENCH FAIL|^exit" $(1)
lp_figures = grep -hE "^(restart|source changes|gate census|gate xcheck):" $(1)

define lp_summary
@passed=0; for run in $(LP_RUNS); do log=$(LP_BENCH_DIR)/$(1)/$$run.log; \
		if $(call lp_passed,$$log); then echo "run $$run: pass"; passed=$$((passed + 1)); \
		else echo "run $$run: FAIL, $$($(call lp_first_error,$$log))"; fi; done; \
	$(call lp_figures,$(call lp_logs,$(1))) | sort -u; \
	echo "lp bench on $(2): $$passed of $(words $(LP_RUNS)) runs pass"; \
	if [ $$passed -ne $(words $(LP_RUNS)) ]; then echo "FAIL lp-bench: see $(LP_BENCH_DIR)/$(1)"; exit 1; fi; \
	echo "LP BENCH PASS"
endef

.PHONY: lp-bench lp-bench-synth lp-bench-final lp-bench-netlist lp-bench-release11
lp-bench: $(call lp_logs,rtl)
	$(call lp_summary,rtl,the revision's RTL)

lp-bench-synth: $(call lp_logs,synth)
	$(call lp_summary,synth,$(LP_NETLIST_synth))

lp-bench-final: $(call lp_logs,final)
	$(call lp_summary,final,$(LP_NETLIST_final) $(LP_HALF_NETLIST_final))

lp-bench-netlist: $(call lp_logs,netlist)
	$(call lp_summary,netlist,$(LP_NETLIST) $(LP_HALF_NETLIST))

# Release 1.1 has the same function without the gates, so every run passes there with the SRAM
# models' check turned off, except the gate census, which must fail (its paced run is left out).
lp-bench-release11: $(filter-out %/gates_paced.log,$(call lp_logs,release11))
	@passed=0; for run in $(filter-out gates gates_paced,$(LP_RUNS)); do log=$(LP_BENCH_DIR)/release11/$$run.log; \
		if $(call lp_passed,$$log); then echo "run $$run: pass"; passed=$$((passed + 1)); \
		else echo "run $$run: FAIL, $$($(call lp_first_error,$$log))"; fi; done; \
	grep -h "gate census" $(LP_BENCH_DIR)/release11/gates.log; \
	echo "lp bench on release 1.1: $$passed of $(words $(filter-out gates gates_paced,$(LP_RUNS))) runs pass"; \
	if [ $$passed -ne $(words $(filter-out gates gates_paced,$(LP_RUNS))) ]; then echo "FAIL lp-bench-release11: see $(LP_BENCH_DIR)/release11"; exit 1; fi; \
	if $(call lp_passed,$(LP_BENCH_DIR)/release11/gates.log) || ! grep -q "ERROR gate census" $(LP_BENCH_DIR)/release11/gates.log; then \
		echo "FAIL lp-bench-release11: the gate census passes without the gates"; exit 1; fi; \
	echo "LP BENCH PASS on release 1.1, the gate census failing as it must"

# four-state run of the locked testbench's xcheck case, in which every clock gate's enable must be
# known once the resets have acted. The SRAM models' own check is left to the testbench runs.
LP_XCHECK_DIR := $(LP_BENCH_DIR)/xcheck
LP_LOCKED_TB = $(LP_SRC)/tb/txffe_tb.sv tests/lp/gate_xcheck.sv
lp_xcheck_run = $(SIMULATE_RUN) -f $(1) --top txffe_tb +test=xcheck +sram_ungated > $(2) 2>&1; status=$$?; \
	grep -E "^(gate xcheck|BENCH)" $(2); grep -m3 -o "[^ ]*: clock gate enable unknown.*" $(2); \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(2); then echo "FAIL lp-xcheck: see $(2)"; exit 1; fi

.PHONY: lp-xcheck lp-fault-xcheck lp-fault-sram lp-fault-census lp-bench-faults lp-checks
lp-xcheck: $(LP_DESIGNS)
	mkdir -p $(LP_XCHECK_DIR)
	$(call lp_file_list,$(call lp_design_files,$(LP_SRC)/designs/txffe_lp.json),$(LP_LOCKED_TB),$(LP_XCHECK_DIR)/files.f)
	$(call lp_xcheck_run,$(LP_XCHECK_DIR)/files.f,$(LP_XCHECK_DIR)/sim.log)

# bad inputs: each check must fail with a line of every pattern given (a dot stands for a space), and
# the lines that show it are printed
lp_expect_failure = ( $(1) ) > $(2) 2>&1; status=$$?; grep -m8 -E "$(4)" $(2); \
	for pattern in $(3); do grep -qE "$$pattern" $(2) || status=0; done; \
	if [ $$status -eq 0 ]; then echo "no failure on the bad input, see $(2)"; exit 1; fi; \
	echo "the bad input fails as it must"

# a clock gate at the top whose enable register has no reset
lp-fault-xcheck: $(LP_DESIGNS)
	mkdir -p $(LP_XCHECK_DIR)/fault
	awk '/^endmodule/ { print "  logic fault_enable;"; print "  logic fault_clk;"; \
		print "  always_ff @(posedge core_clk) fault_enable <= fault_enable;"; \
		print "  clock_gate u_fault_gate (.clk(core_clk), .enable(fault_enable), .scan_en(scan_en), .gated_clk(fault_clk));" } \
		{ print }' $(LP_SRC)/rtl/txffe.sv > $(LP_XCHECK_DIR)/fault/txffe.sv
	$(call lp_file_list,$(patsubst $(LP_SRC)/rtl/txffe.sv,$(LP_XCHECK_DIR)/fault/txffe.sv,$(call lp_design_files,$(LP_SRC)/designs/txffe_lp.json)),$(LP_LOCKED_TB),$(LP_XCHECK_DIR)/fault/files.f)
	$(call lp_expect_failure,$(call lp_xcheck_run,$(LP_XCHECK_DIR)/fault/files.f,$(LP_XCHECK_DIR)/fault/sim.log),$(LP_XCHECK_DIR)/fault/check.log,^FAIL.lp-xcheck u_fault_gate.*enable.unknown.after.reset,^FAIL|^gate.xcheck|u_fault_gate)

# release 1.1's copy, whose SRAM clocks run while the memories are idle
lp-fault-sram: $(LP_BENCH_DIR)/release11/files.f
	sed 's#^tests/lp/txffe_lp_tb.sv$$#$(LP_SRC)/tb/txffe_tb.sv#' $< > $(LP_BENCH_DIR)/release11/locked.f
	$(call lp_expect_failure,$(SIMULATE_RUN) -f $(LP_BENCH_DIR)/release11/locked.f --top txffe_tb +test=xcheck,$(LP_BENCH_DIR)/release11/sram.log,u_pat[0-2].u_sram:.clock.edge.while.ce_in.is.low u_tap.u_sram:.clock.edge.while.ce_in.is.low \
		u_bank[01].u_sram:.wclk.edge.while.wen_in.is.low u_bank[01].u_sram:.rclk.edge.while.ren_in.is.low,(u_lane0.u_pat0|u_tap|u_bank0).u_sram: [0-9]+ .* edges while)

# release 1.1's copy, which has no gate at the top to close
lp-fault-census: $(LP_BENCH_DIR)/release11/gates.log
	$(call lp_expect_failure,cat $<; $(call lp_passed,$<),$(LP_BENCH_DIR)/release11/census.log,ERROR.gate.census,gate census)

# the revision's copy with one gate changed, on which the gate census must fail: the control
# registers' gate held open (one top gate fewer closed through the quiet windows), and the corridor
# entry's gate held closed (closed, and never opened after the quiet windows)
LP_CENSUS_FAULTS := open closed
LP_CENSUS_FILE_open := cfg_regs.sv
LP_CENSUS_EDIT_open := s/\.enable([[:space:]]+)\(control_load\)/.enable\1(1'b1)/
LP_CENSUS_FILE_closed := corridor.sv
LP_CENSUS_EDIT_closed := s/\.enable([[:space:]]+)\(\|tbl_we_in\)/.enable\1(1'b0)/
LP_CENSUS_EXPECT_open := ERROR.gate.census:.top.gates.27.closed.and.29.open
LP_CENSUS_EXPECT_closed := ERROR.gate.census:.closed.in.the.quiet.windows.and.never.opened.after.them:.*u_corridor.u_entry_gate
$(foreach fault,$(LP_CENSUS_FAULTS),$(eval LP_PLUSARGS_census_$(fault) := +census))

$(LP_BENCH_DIR)/census_%/files.f: $(LP_DESIGNS) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	sed -E "$(LP_CENSUS_EDIT_$*)" $(LP_SRC)/rtl/$(LP_CENSUS_FILE_$*) > $(@D)/rtl/$(LP_CENSUS_FILE_$*)
	test $$(diff $(LP_SRC)/rtl/$(LP_CENSUS_FILE_$*) $(@D)/rtl/$(LP_CENSUS_FILE_$*) | grep -c '^>') -eq 1 || \
		{ echo "FAIL lp-fault-census-$*: the edit did not change exactly one line"; exit 1; }
	$(call lp_file_list,$(patsubst $(LP_SRC)/rtl/$(LP_CENSUS_FILE_$*),$(@D)/rtl/$(LP_CENSUS_FILE_$*),$(call lp_design_files,$(LP_SRC)/designs/txffe_lp.json)),$(LP_TB_FILES),$@)

.PHONY: lp-fault-census-gates
lp-fault-census-gates: $(foreach fault,$(LP_CENSUS_FAULTS),$(LP_BENCH_DIR)/census_$(fault)/gates.log)
	@status=0; for fault in $(LP_CENSUS_FAULTS); do log=$(LP_BENCH_DIR)/census_$$fault/gates.log; \
		case $$fault in open) pattern="$(LP_CENSUS_EXPECT_open)";; closed) pattern="$(LP_CENSUS_EXPECT_closed)";; esac; \
		if $(call lp_passed,$$log) || ! grep -qE "$$pattern" $$log; then echo "gate held $$fault: no census failure, see $$log"; status=1; \
		else echo "gate held $$fault: $$(grep -m1 -E "$$pattern" $$log | sed 's/^[0-9.]* *//')"; fi; done; \
	if [ $$status -ne 0 ]; then echo "FAIL lp-fault-census-gates"; exit 1; fi; \
	echo "the gate census fails on both bad inputs as it must"

# gates enabled by a mode bit instead of their registers' own load conditions, each written into a
# copy of release 1.1's RTL as the enable would act, and the run that must fail
LP_FAULTS := valid_run seed_run unselected row_run count_ready
LP_FAULT_RUN_valid_run := restart
LP_FAULT_RUN_seed_run := restart
LP_FAULT_RUN_unselected := sourcechange
LP_FAULT_RUN_row_run := restart
LP_FAULT_RUN_count_ready := abort

$(LP_BENCH_DIR)/fault_%/files.f: tests/faults/lp_bench/%.patch $(ECO_DESIGN) $(LP_DESIGNS) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)
	patch -s -p1 -d $(@D) < $<
	$(call lp_file_list,$(patsubst $(ECO_SRC)/%,$(@D)/%,$(call lp_design_files,$(ECO_DESIGN))),$(LP_TB_FILES),$@)
$(foreach fault,$(LP_FAULTS),$(eval LP_PLUSARGS_fault_$(fault) := +sram_ungated))

lp-bench-faults: $(foreach fault,$(LP_FAULTS),$(LP_BENCH_DIR)/fault_$(fault)/$(LP_FAULT_RUN_$(fault)).log)
	@caught=0; for log in $^; do \
		if $(call lp_passed,$$log); then echo "$$log: no failure"; \
		else echo "$$log: $$($(call lp_first_error,$$log))"; caught=$$((caught + 1)); fi; done; \
	echo "lp bench faults: $$caught of $(words $(LP_FAULTS)) caught"; \
	if [ $$caught -ne $(words $(LP_FAULTS)) ]; then echo "FAIL lp-bench-faults"; exit 1; fi

lp-checks: lp-bench lp-xcheck lp-fault-xcheck lp-fault-sram lp-fault-census lp-fault-census-gates lp-bench-faults
