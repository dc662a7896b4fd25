# release 2.1: the patched model's own tests and vectors, and the testbench's error insertion
# test against release 1.1's RTL

# The patched generator writes release 1.1's vectors unchanged and the error insertion vectors
# beside them, so the whole folder must match.
.PHONY: model-check-err
model-check-err: $(ERR_DESIGN)
	python3 -m pytest -q -p no:cacheprovider $(ERR_SRC)/model
	rm -rf build/cases_err
	python3 $(ERR_SRC)/model/gen_cases.py build/cases_err
	diff -r build/cases_err tests/cases

ci: model-check-err fault-err-insert

# bad input: release 1.1's RTL, which maps no ERR_INSERT, under the patched testbench
ERR_FAULT_DIR := build/eco_err/fault
err_period_ns = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(ERR_DESIGN))

.PHONY: fault-err-insert
fault-err-insert: $(ERR_DESIGN)
	rm -rf $(ERR_FAULT_DIR)
	mkdir -p $(ERR_FAULT_DIR)
	sed 's#^$(ECO_SRC)/tb/#$(ERR_SRC)/tb/#' $(ECO_SRC)/tb/files.f > $(ERR_FAULT_DIR)/files.f
	$(SIMULATE) -f $(ERR_FAULT_DIR)/files.f --top txffe_tb +test=errinsert +reg_ns=0.5 +period_ns=$(err_period_ns) \
		> $(ERR_FAULT_DIR)/sim.log 2>&1; \
	grep -E "^(scoreboard: [0-9]+ mismatches|error insertion: |BENCH )" $(ERR_FAULT_DIR)/sim.log; \
	if ! grep -q "^BENCH FAIL" $(ERR_FAULT_DIR)/sim.log; then \
		echo "FAIL fault-err-insert: release 1.1's RTL passes the error insertion test, see $(ERR_FAULT_DIR)/sim.log"; exit 1; fi
