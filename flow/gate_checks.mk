# Scan shift through every chain, and the four-state reset, on gate-level
# netlists. Each check target fails when its check fails or can't run.
SHELL := /bin/bash
GATE_CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

GATE_CHECKS_WORK    ?= build/gate-checks
GATE_CHECKS_RESULTS ?= build/laager/results/ihp-sg13g2/laager/base
GATE_CHECKS_REPORTS ?= build/laager/reports/ihp-sg13g2/laager/base
GATE_CHECKS_SYNTH   ?= $(GATE_CHECKS_RESULTS)/1_2_yosys.v
GATE_CHECKS_BAD     = $(GATE_CHECKS_WORK)/bad

GATE_CHECKS = scan-flush reset-x

.PHONY: gate-checks gate-checks-bad $(GATE_CHECKS) $(addsuffix -bad,$(GATE_CHECKS))

gate-checks:
	@status=0; \
	for check in $(GATE_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(GATE_CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	grep -h '^[a-z_]*: \(PASS\|FAIL\)' $(foreach check,$(GATE_CHECKS),$(GATE_CHECKS_WORK)/$(check).log); \
	exit $$status

scan-flush:
	@mkdir -p $(GATE_CHECKS_WORK)
	set -o pipefail; python3 scripts/check_scan_flush.py --results $(GATE_CHECKS_RESULTS) \
	    --reports $(GATE_CHECKS_REPORTS) --work $(GATE_CHECKS_WORK)/scan_flush | tee $(GATE_CHECKS_WORK)/$@.log

reset-x:
	@mkdir -p $(GATE_CHECKS_WORK)
	set -o pipefail; python3 scripts/check_reset_x.py --netlist $(GATE_CHECKS_SYNTH) \
	    --work $(GATE_CHECKS_WORK)/reset_x | tee $(GATE_CHECKS_WORK)/$@.log

# Bad inputs, each of which its check must fail
gate-checks-bad:
	@mkdir -p $(GATE_CHECKS_BAD); \
	status=0; \
	for check in $(GATE_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(GATE_CHECKS_MAKEFILE) $$check-bad > $(GATE_CHECKS_BAD)-$$check.log 2>&1; then \
	        echo "$$check passed a bad input"; status=2; \
	    else \
	        echo "$$check failed on its bad input: $$(grep -h '^[a-z_]*: FAIL' $(GATE_CHECKS_BAD)-$$check.log | tr '\n' ' ')"; \
	    fi; \
	done; \
	exit $$(( status ? status : 1 ))

# One register in the middle of chain 5 has its scan input tied low
scan-flush-bad:
	@mkdir -p $(GATE_CHECKS_BAD)
	python3 tests/cases/scan_flush/break_link.py $(GATE_CHECKS_RESULTS) $(GATE_CHECKS_REPORTS) \
	    $(GATE_CHECKS_BAD)/scan_flush_broken.v 5
	python3 scripts/check_scan_flush.py --reports $(GATE_CHECKS_REPORTS) \
	    --netlist $(GATE_CHECKS_BAD)/scan_flush_broken.v --work $(GATE_CHECKS_BAD)/scan_flush

# The result port's valid flag loses its reset
reset-x-bad:
	@mkdir -p $(GATE_CHECKS_BAD)
	python3 tests/cases/reset_x/remove_reset.py $(GATE_CHECKS_SYNTH) $(GATE_CHECKS_BAD)/reset_x_no_reset.v \
	    u_core.u_res_tx.res_valid
	python3 scripts/check_reset_x.py --netlist $(GATE_CHECKS_BAD)/reset_x_no_reset.v --work $(GATE_CHECKS_BAD)/reset_x
