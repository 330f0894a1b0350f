# Simulator runs of the project's own checks
ifndef CHECKS_MK
CHECKS_MK := 1

PYTHON ?= python3
XCHECK_SEED ?= 1
XCHECK_NETLIST ?= build/synth/aqe.v
XCHECK_DESIGN ?= design.json
XCHECK_WORK ?= build/checks/xcheck
XCHECK_NETLIST_WORK ?= build/checks/xcheck_netlist

# The driver fills in the file list, the bench top and the seed
export XCHECK_SIM = poppy sim --threads 3 -f {files} --top {top} --seed {seed} +seed={seed}
export XCHECK_NETLIST_SIM = poppy sim --threads 3 -nospecify -f {files} --top {top} --seed {seed} +seed={seed}
export SCAN_SHIFT_SIM = poppy sim --threads 3 -nospecify -f {files} --top {top} --seed {seed}

.PHONY: xcheck xcheck-netlist xcheck-demo

xcheck:
	$(PYTHON) scripts/xcheck/run_xcheck.py --seed $(XCHECK_SEED) --design $(XCHECK_DESIGN) --work $(XCHECK_WORK)

xcheck-netlist:
	$(PYTHON) scripts/xcheck/run_xcheck.py --seed $(XCHECK_SEED) --netlist $(XCHECK_NETLIST) --work $(XCHECK_NETLIST_WORK)

# Show that a netlist with an unreset offset valid fails the check
xcheck-demo:
	@mkdir -p build/checks
	@echo "xcheck-demo: running the check on tests/cases/checks/xcheck/unreset_valid.v"
	@if $(PYTHON) scripts/xcheck/run_xcheck.py --netlist tests/cases/checks/xcheck/unreset_valid.v --work build/checks/xcheck_demo > build/checks/xcheck_demo.log 2>&1; then \
	  echo "xcheck-demo: the check passed a netlist with an unreset valid"; echo "xcheck-demo: FAIL"; exit 1; fi
	@grep -q 'qp_tvalid is x' build/checks/xcheck_demo.log || { \
	  echo "xcheck-demo: the check failed without naming qp_tvalid, see build/checks/xcheck_demo.log"; echo "xcheck-demo: FAIL"; exit 1; }
	@grep 'xcheck: FAIL\|qp_tvalid is x' build/checks/xcheck_demo.log | head -3
	@echo "xcheck-demo: PASS, the bad netlist failed on qp_tvalid"

endif
