# the register front end's own testbench, on release 3.0's and the grade's error insertion copies, on
# those copies with the mend taken back, and on their netlists

include tools/simulate.mk

REG_PORT_DIR := build/reg_port_tb
REG_PORT_TB := tests/reg_port/reg_port_tb.sv
reg_port_json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
reg_port_json_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

# runs at reg_clk's own period of 10 ns, and once more at 2.5 ns
REG_PORT_RUNS := core front keep core_fast front_fast keep_fast
reg_port_run_args = +test=$(patsubst %_fast,%,$(1)) $(if $(filter %_fast,$(1)),+reg_ns=2.5)

# configurations: lp is release 3.0's top, err the grade's error insertion top
REG_PORT_JSON_lp = $(LP_SRC)/designs/txffe_lp.json
REG_PORT_JSON_err = $(ERR_DESIGN)
REG_PORT_SRC_lp = $(LP_SRC)
REG_PORT_SRC_err = $(ERR_SRC)
REG_PORT_SRAMS_lp = $(addprefix $(LP_SRC)/sim/,fakeram_256x64.v fakeregfile_128x64.v fakeram7_64x28.v)
REG_PORT_SRAMS_err = $(addprefix sim/,fakeram_256x64.v fakeregfile_128x64.v fakeram7_64x28.v)
REG_PORT_ARGS_lp = +core_ns=$(call reg_port_json_period,$(REG_PORT_JSON_lp))
REG_PORT_ARGS_err = +core_ns=$(call reg_port_json_period,$(REG_PORT_JSON_err)) +errinsert
reg_port_family = $(lastword $(subst _, ,$(1)))

REG_PORT_KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
reg_port_file_list = printf '%s\n' $(REG_PORT_KIT_MODELS) $(REG_PORT_SRAMS_$(1)) $(2) $(REG_PORT_TB) > $(3)

$(REG_PORT_DIR)/lp/files.f $(REG_PORT_DIR)/err/files.f: $(REG_PORT_DIR)/%/files.f: $$(REG_PORT_JSON_$$*) FORCE
	mkdir -p $(@D)
	$(call reg_port_file_list,$*,$(call reg_port_json_files,$(REG_PORT_JSON_$*)),$@)

# bad inputs: each copy with the mend reversed
$(REG_PORT_DIR)/before_lp/files.f $(REG_PORT_DIR)/before_err/files.f: $(REG_PORT_DIR)/before_%/files.f: \
	$$(REG_PORT_JSON_$$*) eco/reg_port/reg_if.patch FORCE
	rm -rf $(@D)/rtl $@
	mkdir -p $(@D)
	cp -r $(REG_PORT_SRC_$*)/rtl $(@D)
	patch -s -R -p1 -d $(@D) < eco/reg_port/reg_if.patch
	$(call reg_port_file_list,$*,$(patsubst $(REG_PORT_SRC_$*)/%,$(@D)/%,$(call reg_port_json_files,$(REG_PORT_JSON_$*))),$@)

# Netlists with their kit cells renamed to the regular threshold voltage, whose models the kit has
# alone. A top netlist without the partition's takes the partition's RTL.
REG_PORT_NETLIST_synth_lp = build/txffe_lp/synth.v
REG_PORT_HALF_NETLIST_synth_lp =
REG_PORT_NETLIST_final_lp = $(call level_netlist,txffe_lp)
REG_PORT_HALF_NETLIST_final_lp = $(call level_netlist,ffe_half_lp)
REG_PORT_NETLIST_synth_err = build/txffe_g112_eco/synth.v
REG_PORT_HALF_NETLIST_synth_err =
REG_PORT_NETLIST_final_err = $(call level_netlist,txffe_g112_eco)
REG_PORT_HALF_NETLIST_final_err = $(call level_netlist,ffe_half_g112)
REG_PORT_HALF_RTL_lp = $(LP_SRC)/designs/ffe_half_lp.json
REG_PORT_HALF_RTL_err = designs/ffe_half_g112.json
REG_PORT_NETLISTS := synth_lp final_lp synth_err final_err

$(foreach config,$(REG_PORT_NETLISTS),$(REG_PORT_DIR)/$(config)/files.f): $(REG_PORT_DIR)/%/files.f: \
	$$(REG_PORT_JSON_$$(call reg_port_family,$$*)) FORCE
	mkdir -p $(@D)
	rm -f $(@D)/netlist*.v $@
	index=0; for netlist in $(REG_PORT_NETLIST_$*) $(REG_PORT_HALF_NETLIST_$*); do \
		test -f $$netlist || { echo "FAIL reg-port-bench: no netlist $$netlist"; exit 1; }; \
		sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $$netlist > $(@D)/netlist$$index.v || exit 1; \
		index=$$((index + 1)); done
	$(call reg_port_file_list,$(call reg_port_family,$*),$(@D)/netlist*.v $(if $(REG_PORT_HALF_NETLIST_$*),,\
		$(call reg_port_json_files,$(REG_PORT_HALF_RTL_$(call reg_port_family,$*)))),$@)

# one run; its log ends with the simulator's exit status
$(REG_PORT_DIR)/%.log: $$(@D)/files.f FORCE
	$(SIMULATE_RUN) -f $(@D)/files.f --top reg_port_tb $(call reg_port_run_args,$(notdir $*)) \
		$(REG_PORT_ARGS_$(call reg_port_family,$(notdir $(@D)))) > $@.tmp 2>&1; echo "exit $$?" >> $@.tmp
	mv $@.tmp $@

reg_port_logs = $(foreach run,$(2),$(REG_PORT_DIR)/$(1)/$(run).log)
reg_port_passed = grep -q "^exit 0$$" $(1) && grep -q "^BENCH PASS" $(1)

# the summary of one configuration; it leaves status at 1 when a run fails
define reg_port_summary
passed=0; for run in $(3); do log=$(REG_PORT_DIR)/$(1)/$$run.log; \
		if $(call reg_port_passed,$$log); then echo "run $$run: pass"; passed=$$((passed + 1)); \
		else echo "run $$run: FAIL, see $$log"; grep -E "^case [^ ]*: FAIL|^BENCH FAIL|watchdog" $$log | sed 's/^/  /'; \
			grep -m6 " ERROR " $$log | sed -E 's/^[0-9.]+ ns +/  /'; fi; done; \
	echo "reg port bench on $(2): $$passed of $(words $(3)) runs pass"; \
	if [ $$passed -ne $(words $(3)) ]; then status=1; fi
endef

.PHONY: reg-port-bench reg-port-bench-netlist-lp reg-port-bench-netlist-err reg-port-fault
reg-port-bench: $(call reg_port_logs,lp,$(REG_PORT_RUNS)) $(call reg_port_logs,err,$(REG_PORT_RUNS))
	@status=0; \
	$(call reg_port_summary,lp,lp rtl,$(REG_PORT_RUNS)); \
	$(call reg_port_summary,err,err rtl,$(REG_PORT_RUNS)); \
	if [ $$status -ne 0 ]; then echo "FAIL reg-port-bench"; exit 1; fi; echo "REG PORT BENCH PASS"

reg-port-bench-netlist-lp: $(call reg_port_logs,synth_lp,$(REG_PORT_RUNS)) $(call reg_port_logs,final_lp,$(REG_PORT_RUNS))
	@status=0; \
	$(call reg_port_summary,synth_lp,lp $(REG_PORT_NETLIST_synth_lp),$(REG_PORT_RUNS)); \
	$(call reg_port_summary,final_lp,lp $(REG_PORT_NETLIST_final_lp) $(REG_PORT_HALF_NETLIST_final_lp),$(REG_PORT_RUNS)); \
	if [ $$status -ne 0 ]; then echo "FAIL reg-port-bench-netlist-lp"; exit 1; fi; echo "REG PORT BENCH PASS on the netlists"

reg-port-bench-netlist-err: $(call reg_port_logs,synth_err,$(REG_PORT_RUNS)) $(call reg_port_logs,final_err,$(REG_PORT_RUNS))
	@status=0; \
	$(call reg_port_summary,synth_err,err $(REG_PORT_NETLIST_synth_err),$(REG_PORT_RUNS)); \
	$(call reg_port_summary,final_err,err $(REG_PORT_NETLIST_final_err) $(REG_PORT_HALF_NETLIST_final_err),$(REG_PORT_RUNS)); \
	if [ $$status -ne 0 ]; then echo "FAIL reg-port-bench-netlist-err"; exit 1; fi; echo "REG PORT BENCH PASS on the netlists"

# Each case that shows a fault must fail on the copies with the mend reversed, with an error line of
# every pattern given for it (a dot stands for a space). The keep run must pass there as well. The
# cases that lower reg_req before E4 are not faults of the old front end and are not listed.
REG_PORT_FAULT_RUNS := core front
REG_PORT_FAULTS_core := core_lower0_50ps core_lower0_2000ps core_lower1_50ps core_lower1_2000ps \
	core_lower2_50ps core_lower2_2000ps core_held_50ps core_held_2000ps core_read_id core_read_seed2
REG_PORT_FAULTS_front_lp := front_read_e4_e5 front_read_after_e5 front_load_e4_e5 front_load_after_e5
REG_PORT_FAULTS_front_err := $(REG_PORT_FAULTS_front_lp) front_errinsert_e4_e5 front_errinsert_after_e5
REG_PORT_SEED_AGAIN := LANE_SEED0.after.the.core.reset:.0011.reads.01234567
REG_PORT_ACK_DROPPED := reg_ack.fell.while.reg_req.was.high
REG_PORT_ACK_AGAIN := reg_ack.rose.with.reg_req.low
REG_PORT_CONTROL_SET := CONTROL.after.the.front.end.reset:.0002.reads.0000000f
REG_PORT_EXPECT_core_lower0_50ps := $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_lower0_2000ps := $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_lower1_50ps := $(REG_PORT_ACK_DROPPED) $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_lower1_2000ps := $(REG_PORT_ACK_DROPPED) $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_lower2_50ps := $(REG_PORT_ACK_DROPPED) $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_lower2_2000ps := $(REG_PORT_ACK_DROPPED) $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_held_50ps := $(REG_PORT_ACK_DROPPED) $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_held_2000ps := $(REG_PORT_ACK_DROPPED) $(REG_PORT_SEED_AGAIN)
REG_PORT_EXPECT_core_read_id := read.0000.cut.by.the.core.reset.gives.00000000
REG_PORT_EXPECT_core_read_seed2 := read.0019.cut.by.the.core.reset.gives.00000000
REG_PORT_EXPECT_front_read_e4_e5 := $(REG_PORT_ACK_AGAIN) $(REG_PORT_CONTROL_SET)
REG_PORT_EXPECT_front_read_after_e5 := $(REG_PORT_ACK_AGAIN)
REG_PORT_EXPECT_front_load_e4_e5 := $(REG_PORT_ACK_AGAIN) $(REG_PORT_CONTROL_SET)
REG_PORT_EXPECT_front_load_after_e5 := $(REG_PORT_ACK_AGAIN)
REG_PORT_EXPECT_front_errinsert_e4_e5 := $(REG_PORT_ACK_AGAIN) $(REG_PORT_CONTROL_SET)
REG_PORT_EXPECT_front_errinsert_after_e5 := $(REG_PORT_ACK_AGAIN)

# one case on one bad input
define reg_port_expect_failure
log=$(REG_PORT_DIR)/before_$(1)/$(2).log; missing=""; \
	for pattern in $(REG_PORT_EXPECT_$(3)); do grep -qE "ERROR $(3): $$pattern" $$log || missing="$$missing $$pattern"; done; \
	if ! grep -q "^case $(3): FAIL" $$log; then echo "$(1) $(3): no failure on the bad input, see $$log"; status=1; \
	elif [ -n "$$missing" ]; then echo "$(1) $(3): fails without the line$$missing, see $$log"; status=1; \
	else caught=$$((caught + 1)); echo "$(1) $(3): fails as it must"; \
		grep -E "ERROR $(3): " $$log | sed -E 's/^[0-9.]+ ns +/  /'; fi
endef

reg_port_fault_cases = $(REG_PORT_FAULTS_core) $(REG_PORT_FAULTS_front_$(1))

define reg_port_fault_config
$(foreach case,$(REG_PORT_FAULTS_core),$(call reg_port_expect_failure,$(1),core,$(case));) \
	$(foreach case,$(REG_PORT_FAULTS_front_$(1)),$(call reg_port_expect_failure,$(1),front,$(case));) \
	grep -h "^case [^ ]*: pass" $(call reg_port_logs,before_$(1),$(REG_PORT_FAULT_RUNS)) | sort -u | sed 's/^/  passes on the bad input: /'; \
	if $(call reg_port_passed,$(REG_PORT_DIR)/before_$(1)/keep.log); then echo "$(1) keep: passes on the bad input"; \
	else echo "$(1) keep: FAIL on the bad input, see $(REG_PORT_DIR)/before_$(1)/keep.log"; status=1; fi; \
	echo "reg port faults on $(1) rtl without the mend: $$caught of $(words $(call reg_port_fault_cases,$(1))) fail as they must"
endef

reg-port-fault: $(call reg_port_logs,before_lp,$(REG_PORT_FAULT_RUNS) keep) $(call reg_port_logs,before_err,$(REG_PORT_FAULT_RUNS) keep)
	@status=0; caught=0; $(call reg_port_fault_config,lp); caught=0; $(call reg_port_fault_config,err); \
	if [ $$status -ne 0 ]; then echo "FAIL reg-port-fault"; exit 1; fi; echo "the bad inputs fail as they must"

ci: reg-port-bench reg-port-fault

# the netlist runs of the whole sign-off, once each top's sign-off has written its netlist
.PHONY: own-reg-port-lp own-reg-port-err
own-reg-port-lp: signoff-txffe_lp
	$(MAKE) reg-port-bench-netlist-lp

own-reg-port-err: signoff-txffe_g112_eco
	$(MAKE) reg-port-bench-netlist-err

SIGNOFF_TOP += own-reg-port-lp own-reg-port-err
