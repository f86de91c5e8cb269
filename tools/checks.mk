POPPY := poppy
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SIMULATOR := $(POPPY) sim -f {files} --top {top} --seed 1

.PHONY: check-scan-shift test-check-scan-shift check-xprop test-check-xprop

# scan shift through every chain of the latest netlist, or of a layout that has none
SCAN_NETLIST ?= $(firstword $(wildcard $(RESULTS)/final/$(DESIGN).v $(RESULTS)/eco/$(DESIGN).v \
  $(RESULTS)/route/$(DESIGN).def $(RESULTS)/cts/$(DESIGN).def $(RESULTS)/place/$(DESIGN).def))

check-scan-shift: checks/scan_shift.py checks/scan_shift_tb.sv
	@test -n "$(SCAN_NETLIST)" || { echo "check-scan-shift: no netlist or layout in $(RESULTS)"; exit 1; }
	python3 checks/scan_shift.py $(SCAN_NETLIST) --work $(RESULTS)/checks/scan --simulate '$(SCAN_SIMULATOR)'

test-check-scan-shift:
	@mkdir -p $(RESULTS)/checks/scan_case
	@if python3 checks/scan_shift.py tests/cases/scan_shift_enable.v --work $(RESULTS)/checks/scan_case \
	    --simulate '$(SCAN_SIMULATOR)' > $(RESULTS)/checks/scan_case/check.log 2>&1; then \
	  echo "scan_shift passed a chain whose flop never takes the scan input"; exit 1; \
	fi
	@grep -q 'FAIL chain 4: [1-9][0-9]* wrong' $(RESULTS)/checks/scan_case/check.log
	@echo "scan_shift fails on tests/cases/scan_shift_enable.v as expected"

# four-state simulation of the RTL from an unknown start
XPROP_DIR := $(RESULTS)/checks/xprop
XPROP_DESIGN ?= design.json
XPROP_BENCH ?= checks/xprop.sv
XPROP_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  --top xprop_tb --seed 1

check-xprop: $(RTL) $(XPROP_BENCH)
	@mkdir -p $(XPROP_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(XPROP_DESIGN)"))["files"]))' > $(XPROP_DIR)/files.f
	$(XPROP_SIM) -f $(XPROP_DIR)/files.f tb/models/*.v $(XPROP_BENCH) > $(XPROP_DIR)/sim.log 2>&1 \
	  || { grep -v warning $(XPROP_DIR)/sim.log | tail -20; exit 1; }
	@sed -n '/^output /,/^XPROP PASS/p' $(XPROP_DIR)/sim.log

test-check-xprop:
	@mkdir -p $(XPROP_DIR)
	@if $(XPROP_SIM) tests/cases/xprop_unreset.sv checks/xprop.sv > $(XPROP_DIR)/case.log 2>&1; then \
	  echo "xprop passed a block whose ready comes from a register without reset"; exit 1; \
	fi
	@grep -Eq '^src_ready +[0-9]+ +[1-9]' $(XPROP_DIR)/case.log
	@grep -Eq '^s_axil_bresp +[0-9]+ +[1-9]' $(XPROP_DIR)/case.log
	@echo "xprop fails on tests/cases/xprop_unreset.sv as expected"

# function-only regression with one lane, which the sign-off bench cannot reach without a parameter override
LANES1_DIR := $(RESULTS)/checks/lanes1
LANES1_TESTS := regs workload frames heldword random
LANES1_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  --top compounder_lanes1_tb --seed 1

.PHONY: lanes1
lanes1: $(RTL) tb/compounder_lanes1_tb.sv
	@mkdir -p $(LANES1_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + [f for f in d["bench"]["files"] if not f.endswith("compounder_tb.sv")]))' \
	  > $(LANES1_DIR)/files.f
	@for test in $(LANES1_TESTS); do \
	  $(LANES1_SIM) -f $(LANES1_DIR)/files.f tb/compounder_lanes1_tb.sv +test=$$test +period_ns=12.5 \
	    > $(LANES1_DIR)/$$test.log 2>&1; status=$$?; \
	  last=$$(grep -E 'BENCH (PASS|FAIL)|FIGURE' $(LANES1_DIR)/$$test.log | tail -2 | tr '\n' ' '); \
	  echo "lanes1 $$test: exit $$status $$last"; \
	  if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(LANES1_DIR)/$$test.log | tail -1)" != "BENCH PASS" ]; then \
	    fail=1; fi; \
	done; test -z "$$fail"

# equivalence of the placed netlist, scan included, with the RTL
.PHONY: equivalence
equivalence: $(RESULTS)/place/$(DESIGN).def
	python3 tools/eqcheck.py $< $(RESULTS)/eqcheck
