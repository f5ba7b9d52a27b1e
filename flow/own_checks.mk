# The project's own checks of what signoff does not measure, on the final
# database. Each check target fails when its check fails or can't run.
SHELL := /bin/bash
OWN_CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))

OWN_CHECKS_WORK    ?= build/own-checks
OWN_CHECKS_RESULTS ?= build/laager/results/ihp-sg13g2/laager/base
OWN_CHECKS_ODB     ?= $(OWN_CHECKS_RESULTS)/6_final.odb
OWN_CHECKS_GDS     ?= $(OWN_CHECKS_RESULTS)/laager_chip.gds
OWN_CHECKS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
OWN_CHECKS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# The specification fixes the outline from the placed cell area
OWN_CHECKS_PLACED_ODB ?= $(OWN_CHECKS_RESULTS)/3_place.odb

# Sign-off's power by instance, for the spare registers' clock power
OWN_CHECKS_POWER ?= build/signoff/laager/power/instances.tsv

OWN_CHECKS = check-clock check-power-grid check-tm2-spacing check-utilization check-signal-layers check-spares

# Rows own:NAME:KEY in signoff/pending leave a failing key of this
# configuration open
OWN_CHECKS_NAME ?= laager

.PHONY: own-checks own-checks-bad own-checks-activity $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) $$check && continue; \
	    keys=$$(sed -n 's/^\([a-z_0-9]*\): FAIL.*/\1/p' $(OWN_CHECKS_WORK)/$$check.log); \
	    [ -n "$$keys" ] || status=1; \
	    for key in $$keys; do \
	        grep -q "^own:$(OWN_CHECKS_NAME):$$key\b" signoff/pending 2>/dev/null || status=1; \
	    done; \
	done; \
	grep -h '^[a-z_0-9]*: \(PASS\|FAIL\)' $(foreach check,$(OWN_CHECKS),$(OWN_CHECKS_WORK)/$(check).log); \
	grep -h "^own:$(OWN_CHECKS_NAME):" signoff/pending 2>/dev/null | sed 's/^/open, in signoff\/pending: /'; \
	exit $$status

# Corner and mode sessions that the clock check runs at once
OWN_CHECKS_CLOCK_JOBS ?= 4

check-clock:
	@mkdir -p $(OWN_CHECKS_WORK)
	set -o pipefail; python3 scripts/check_clock.py -j $(OWN_CHECKS_CLOCK_JOBS) $(OWN_CHECKS_ODB) \
	    $(OWN_CHECKS_WORK)/clock | tee $(OWN_CHECKS_WORK)/$@.log

check-power-grid: $(OWN_CHECKS_WORK)/activity/decode_pass.vcd
	set -o pipefail; $(OWN_CHECKS_OPENROAD) -python scripts/check_power_grid.py $(OWN_CHECKS_ODB) $< \
	    $(OWN_CHECKS_WORK)/power_grid | tee $(OWN_CHECKS_WORK)/$@.log

check-tm2-spacing:
	@mkdir -p $(OWN_CHECKS_WORK)
	set -o pipefail; $(OWN_CHECKS_PYTHON) scripts/check_tm2_spacing.py $(OWN_CHECKS_GDS) \
	    | tee $(OWN_CHECKS_WORK)/$@.log

check-utilization:
	@mkdir -p $(OWN_CHECKS_WORK)
	set -o pipefail; $(OWN_CHECKS_OPENROAD) -python scripts/check_utilization.py $(OWN_CHECKS_PLACED_ODB) \
	    | tee $(OWN_CHECKS_WORK)/$@.log

check-signal-layers:
	@mkdir -p $(OWN_CHECKS_WORK)
	set -o pipefail; $(OWN_CHECKS_OPENROAD) -python scripts/check_signal_layers.py $(OWN_CHECKS_ODB) \
	    | tee $(OWN_CHECKS_WORK)/$@.log

check-spares:
	@mkdir -p $(OWN_CHECKS_WORK)
	set -o pipefail; $(OWN_CHECKS_OPENROAD) -python scripts/check_spares.py $(OWN_CHECKS_ODB) \
	    $(if $(wildcard $(OWN_CHECKS_POWER)),--power $(OWN_CHECKS_POWER)) | tee $(OWN_CHECKS_WORK)/$@.log

# Activity of the testbench's decode pass: the sustained run gives the window
# of its last pass, and a traced build of the same bench dumps that window
OWN_CHECKS_ACTIVITY = $(OWN_CHECKS_WORK)/activity
OWN_CHECKS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog
OWN_CHECKS_BENCH_FILES = $(sort $(wildcard rtl/*.sv)) sim/kit_cells.sv \
    $(OWN_CHECKS_PLATFORM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(OWN_CHECKS_PLATFORM)/sg13g2_io.v tb/laager_tb.sv scripts/power_window.sv

own-checks-activity: $(OWN_CHECKS_ACTIVITY)/decode_pass.vcd

$(OWN_CHECKS_ACTIVITY)/decode_pass.vcd: $(OWN_CHECKS_BENCH_FILES) $(wildcard tb/*.sv)
	@mkdir -p $(@D)
	verilator --binary --timing --trace -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL -Itb \
	    --top-module power_window -Mdir $(@D)/obj -o power_window $(OWN_CHECKS_BENCH_FILES) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	$(@D)/obj/power_window +test=sustained +period_ns=8.695 +dump_from_ns=1e9 +dump_to_ns=2e9 \
	    +dump_file=/dev/null > $(@D)/sustained.log 2>&1
	grep -qx 'BENCH PASS' $(@D)/sustained.log
	set -e; \
	from=$$(awk '$$2 == "pass_start_ns" {print $$3}' $(@D)/sustained.log); \
	to=$$(awk '$$2 == "pass_end_ns" {print $$3}' $(@D)/sustained.log); \
	test -n "$$from" -a -n "$$to"; \
	$(@D)/obj/power_window +test=sustained +period_ns=8.695 +dump_from_ns=$$from +dump_to_ns=$$to \
	    +dump_file=$@ > $(@D)/dump.log 2>&1; \
	echo "decode pass from $$from to $$to ns"

# Bad inputs, each of which its check must fail
OWN_CHECKS_BAD = $(OWN_CHECKS_WORK)/bad

own-checks-bad:
	@mkdir -p $(OWN_CHECKS_BAD); \
	status=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) $$check-bad > $(OWN_CHECKS_BAD)-$$check.log 2>&1; then \
	        echo "$$check passed a bad input"; status=2; \
	    else \
	        echo "$$check failed on its bad input: $$(grep -h '^[a-z_0-9]*: FAIL' $(OWN_CHECKS_BAD)-$$check.log | tr '\n' ' ')"; \
	    fi; \
	done; \
	exit $$(( status ? status : 1 ))

check-clock-bad:
	@mkdir -p $(OWN_CHECKS_BAD)
	LAAGER_DB=$(OWN_CHECKS_ODB) LAAGER_BAD_DB=$(OWN_CHECKS_BAD)/clock.odb \
	    $(OWN_CHECKS_OPENROAD) tests/cases/own_checks/clock_damage.tcl
	LAAGER_DB=$(OWN_CHECKS_ODB) LAAGER_BAD_DB=$(OWN_CHECKS_BAD)/clock_layers.odb \
	    $(OWN_CHECKS_OPENROAD) tests/cases/own_checks/clock_trunk_layers.tcl
	# Caught only when the damaged tree fails and the lower-layer trunk fails its own key
	status=0; \
	python3 scripts/check_clock.py -j $(OWN_CHECKS_CLOCK_JOBS) $(OWN_CHECKS_BAD)/clock.odb \
	    $(OWN_CHECKS_BAD)/clock || status=1; \
	python3 scripts/check_clock.py -j $(OWN_CHECKS_CLOCK_JOBS) $(OWN_CHECKS_BAD)/clock_layers.odb \
	    $(OWN_CHECKS_BAD)/clock_layers | tee $(OWN_CHECKS_BAD)/clock_layers.log; \
	grep -q '^clock_trunk: FAIL.* away from its ends' $(OWN_CHECKS_BAD)/clock_layers.log || status=0; \
	exit $$status

check-power-grid-bad: $(OWN_CHECKS_WORK)/activity/decode_pass.vcd
	@mkdir -p $(OWN_CHECKS_BAD)
	LAAGER_DB=$(OWN_CHECKS_ODB) LAAGER_BAD_DB=$(OWN_CHECKS_BAD)/power_grid.odb \
	    $(OWN_CHECKS_OPENROAD) tests/cases/own_checks/power_grid_damage.tcl
	$(OWN_CHECKS_OPENROAD) -python scripts/check_power_grid.py $(OWN_CHECKS_BAD)/power_grid.odb $< \
	    $(OWN_CHECKS_BAD)/power_grid

check-tm2-spacing-bad:
	@mkdir -p $(OWN_CHECKS_BAD)
	$(OWN_CHECKS_PYTHON) tests/cases/own_checks/tm2_pairs.py $(OWN_CHECKS_BAD)/tm2_pairs.gds
	$(OWN_CHECKS_PYTHON) scripts/check_tm2_spacing.py $(OWN_CHECKS_BAD)/tm2_pairs.gds

check-utilization-bad:
	@mkdir -p $(OWN_CHECKS_BAD)
	LAAGER_DB=$(OWN_CHECKS_PLACED_ODB) LAAGER_BAD_DB=$(OWN_CHECKS_BAD)/utilization.odb \
	    $(OWN_CHECKS_OPENROAD) tests/cases/own_checks/utilization_damage.tcl
	$(OWN_CHECKS_OPENROAD) -python scripts/check_utilization.py $(OWN_CHECKS_BAD)/utilization.odb

check-signal-layers-bad:
	@mkdir -p $(OWN_CHECKS_BAD)
	LAAGER_DB=$(OWN_CHECKS_ODB) LAAGER_BAD_DB=$(OWN_CHECKS_BAD)/signal_layers.odb \
	    $(OWN_CHECKS_OPENROAD) tests/cases/own_checks/signal_on_top_metal.tcl
	$(OWN_CHECKS_OPENROAD) -python scripts/check_signal_layers.py $(OWN_CHECKS_BAD)/signal_layers.odb

check-spares-bad:
	@mkdir -p $(OWN_CHECKS_BAD)
	LAAGER_DB=$(OWN_CHECKS_ODB) LAAGER_BAD_DB=$(OWN_CHECKS_BAD)/spares.odb \
	    $(OWN_CHECKS_OPENROAD) tests/cases/own_checks/spare_damage.tcl
	$(OWN_CHECKS_OPENROAD) -python scripts/check_spares.py $(OWN_CHECKS_BAD)/spares.odb
