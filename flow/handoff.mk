# the top's layout: release 1.0's, the ECO's with HANDOFF_TOP=txffe_eco, or the 112.5 GBd grade's
# with HANDOFF_TOP=txffe_g112 (the base) or txffe_g112_eco (release 2.1's error insertion top), which take the
# grade's partition, or release 3.0's with HANDOFF_TOP=txffe_lp and its own partition
HANDOFF_TOP ?= txffe
GRADE_TOPS := txffe_g112 txffe_g112_eco
HANDOFF_HALF := $(if $(filter $(GRADE_TOPS),$(HANDOFF_TOP)),ffe_half_g112,$(if $(filter txffe_lp,$(HANDOFF_TOP)),ffe_half_lp,ffe_half))
HANDOFF_DIR := build/handoff$(if $(filter txffe_eco,$(HANDOFF_TOP)),_eco)$(if $(filter $(GRADE_TOPS),$(HANDOFF_TOP)),_g112)$(if $(filter txffe_lp,$(HANDOFF_TOP)),_lp)
HANDOFF_VIEWS := build/$(HANDOFF_HALF)/views
HANDOFF_PERIOD_PS = $(call period_ps,$(HANDOFF_HALF))
top_build := build/$(HANDOFF_TOP)
top_results = $(if $(filter txffe_eco,$(HANDOFF_TOP)),$(ECO_RESULTS),$(if $(filter txffe_g112_eco,$(HANDOFF_TOP)),$(ERR_RESULTS),$(call results_dir,$(HANDOFF_TOP))))
design_build = $(if $(filter txffe,$(1)),$(top_build),build/$(HANDOFF_HALF))
design_results = $(if $(filter txffe,$(1)),$(top_results),$(call results_dir,$(HANDOFF_HALF)))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_DESIGNS := txffe ffe_half

# the partition's views are named slow, typical and fast
partition_view = $(HANDOFF_VIEWS)/ffe_half_$(word 1,$(subst :, ,$(filter %:$(1),$(VIEW_CORNERS)))).lib
top_libs = $(call view_libs,$(1)) $(MACRO_LIBS_txffe) $(call partition_view,$(1))

HANDOFF_FILES := $(foreach design,$(HANDOFF_DESIGNS),$(addprefix $(HANDOFF_DIR)/$(design),.gds .lef .v \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))) \
	$(addprefix $(HANDOFF_DIR)/txffe_,func.sdc shift.sdc pins.csv skew.txt)

.PHONY: check-handoff fault-handoff
handoff: fault-handoff

check-handoff: $(HANDOFF_FILES) scripts/check_handoff.py
	python3 scripts/check_handoff.py $(HANDOFF_DIR)

# layouts and abstracts as built
$(HANDOFF_DIR)/%.gds: $$(call design_build,$$*)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/txffe.lef: $(top_build)/txffe.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ffe_half.lef: $(HANDOFF_VIEWS)/ffe_half.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ffe_half_%.lib: $$(call partition_view,$$*)
	mkdir -p $(@D)
	cp $< $@

# netlists and parasitics from the final databases
$(HANDOFF_DIR)/%.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/%_$(corner).spef): $$(call design_build,$$*)/final.def flow/handoff/export.tcl
	mkdir -p $(HANDOFF_WORK)
	ODB=$(call design_results,$*)/6_final.odb OUT_DIR=$(HANDOFF_DIR) CORNERS="$(HANDOFF_CORNERS)" \
	$(ROUTER) flow/handoff/export.tcl > $(HANDOFF_WORK)/export_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/export_$*.log; exit 1)

# timing views of the top, one corner a session, without driving cells
$(HANDOFF_WORK)/view.sdc: constraints/txffe.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/txffe_%.lib: $(top_build)/final.def $(HANDOFF_DIR)/txffe_%.spef $(HANDOFF_WORK)/view.sdc $$(call partition_view,$$*) flow/common/timing_view.tcl
	VIEW_MODE=flow CORE_PERIOD_PS=$(HANDOFF_PERIOD_PS) $(call reg_port_env,$(HANDOFF_TOP)) ODB=$(top_results)/6_final.odb SPEF=$(HANDOFF_DIR)/txffe_$*.spef SDC=$(HANDOFF_WORK)/view.sdc \
	LIBS="$(call top_libs,$*)" LIBRARY=$@ VIEW=txffe_$* \
	$(ROUTER) flow/common/timing_view.tcl > $(HANDOFF_WORK)/view_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/view_$*.log; exit 1)

# constraints of each mode with every value resolved
$(HANDOFF_DIR)/txffe_%.sdc: $(top_build)/final.def $(HANDOFF_DIR)/txffe_SS.spef constraints/txffe.sdc flow/handoff/write_sdc.tcl \
		$(call partition_view,SS) $(call partition_view,FF)
	MODE=$* CORE_PERIOD_PS=$(HANDOFF_PERIOD_PS) $(call reg_port_env,$(HANDOFF_TOP)) ODB=$(top_results)/6_final.odb SPEF=$(HANDOFF_DIR)/txffe_SS.spef SDC=constraints/txffe.sdc OUT=$@ \
	CORNERS="SS FF" LIBS_SS="$(call top_libs,SS)" LIBS_FF="$(call top_libs,FF)" \
	$(ROUTER) flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)

$(HANDOFF_DIR)/txffe_pins.csv: $(top_build)/final.def flow/handoff/pin_order.tcl
	mkdir -p $(HANDOFF_WORK)
	ODB=$(top_results)/6_final.odb OUT=$@ $(ROUTER) flow/handoff/pin_order.tcl > $(HANDOFF_WORK)/pins.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/pins.log; exit 1)

# skew report from flat timing of both netlists with their own parasitics
$(HANDOFF_WORK)/flat/skew_%.txt: $(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF_DIR)/$(design).v $(HANDOFF_DIR)/$(design)_%.spef) \
		constraints/txffe.sdc scripts/flat_timing.tcl scripts/clock_tree.tcl scripts/skew_report.tcl
	mkdir -p $(@D)
	MODE=func CORNER=$* OUT_DIR=$(@D) SDC=constraints/txffe.sdc CORE_PERIOD_PS=$(HANDOFF_PERIOD_PS) $(call reg_port_env,$(HANDOFF_TOP)) \
	TOP_NETLIST=$(HANDOFF_DIR)/txffe.v HALF_NETLIST=$(HANDOFF_DIR)/ffe_half.v \
	TOP_SPEF=$(HANDOFF_DIR)/txffe_$*.spef HALF_SPEF=$(HANDOFF_DIR)/ffe_half_$*.spef \
	LEFS="$(CHECK_LEFS)" LIBS="$(call corner_libs,$*) $(CHECK_MACRO_LIBS)" \
	$(ROUTER) scripts/flat_timing.tcl > $(@D)/func_$*.log 2>&1 || (grep -E "^(flat|clock_tree|FAIL|Error)" $(@D)/func_$*.log; exit 1)
	grep -E "^(flat|clock_tree) " $(@D)/func_$*.log

$(HANDOFF_DIR)/txffe_skew.txt: $(HANDOFF_WORK)/flat/skew_SS.txt $(HANDOFF_WORK)/flat/skew_FF.txt
	cat $^ > $@

# bad input: a copy of the views with the fast Liberty of the top emptied
# The copy is linked, so the emptied view is a new file and the original stays.
fault-handoff: check-handoff
	rm -rf $(FAULTS_DIR)/handoff
	mkdir -p $(FAULTS_DIR)
	cp -rl $(HANDOFF_DIR) $(FAULTS_DIR)/handoff
	rm $(FAULTS_DIR)/handoff/txffe_FF.lib
	touch $(FAULTS_DIR)/handoff/txffe_FF.lib
	$(call expect_failure,python3 scripts/check_handoff.py $(FAULTS_DIR)/handoff,$(FAULTS_DIR)/handoff.log,^FAIL.handoff:.txffe_FF.lib:.empty)

# the skew report of a release run, kept in runs/ as HANDOFF_TOP_skew.txt, and release 1.0's pin
# order (RUN_COMMIT names the run's commit)
.PHONY: handoff-record
handoff-record:
	test -n "$(RUN_COMMIT)"
	(echo "# generated by make handoff (flow/handoff.mk, scripts/skew_report.tcl) on commit $(RUN_COMMIT)"; \
		cat $(HANDOFF_DIR)/txffe_skew.txt) > runs/$(HANDOFF_TOP)_skew.txt
	$(if $(filter txffe,$(HANDOFF_TOP)),(echo "# generated by make handoff (flow/handoff.mk, flow/handoff/pin_order.tcl) on commit $(RUN_COMMIT)"; \
		cat $(HANDOFF_DIR)/txffe_pins.csv) > runs/txffe_pins.csv)
