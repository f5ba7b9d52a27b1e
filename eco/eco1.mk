# ECO 1 (release 1.1): the patch applied to a copy of the checkout, the
# patched RTL synthesized with release 1.0's settings, and the ECO stage on
# release 1.0's final routed database. Release 1.0's own build is untouched.

ECO1_WORK    ?= build/eco1
ECO1_SRC     = $(ECO1_WORK)/src
ECO1_SYNTH   = $(ECO1_WORK)/synth
ECO1_LAYOUT  = $(ECO1_WORK)/layout
ECO1_STAMPS  = $(ECO1_WORK)/stamps
ECO1_SYNTH_RESULTS  = $(ECO1_SYNTH)/results/ihp-sg13g2/laager/base
ECO1_RESULTS = $(ECO1_LAYOUT)/results/ihp-sg13g2/laager/base
ECO1_REPORTS = $(ECO1_LAYOUT)/reports/ihp-sg13g2/laager/base
ECO1_LOGS    = $(ECO1_LAYOUT)/logs/ihp-sg13g2/laager/base
ECO1_START_SIGNOFF = $(ECO1_WORK)/start-signoff

ECO1_ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO1_SYNTH)
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO1_LAYOUT)

.PHONY: eco1-src eco1-synth eco1 eco1-finish signoff-eco1 eco1-function

# The copy is laid anew each time; the stages after it look at content only
eco1-src:
	@mkdir -p $(ECO1_SRC)
	rsync -a --delete --exclude /build --exclude /.git ./ $(ECO1_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1.patch

ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(LAAGER_RTL))

$(ECO1_STAMPS)/synth.inputs: eco1-src $(LAAGER_SRAM_VIEWS) laager-force
	$(call record_inputs,$(ECO1_RTL) $(filter-out $(LAAGER_RTL),$(SYNTH_INPUTS)))

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.inputs
	$(ECO1_ORFS_SYNTH) clean_synth
	TMPDIR=/tmp LAAGER_RTL="$(ECO1_RTL)" $(ECO1_ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	LAAGER_DB=$(ECO1_SYNTH_RESULTS)/1_synth.odb LAAGER_REPORT=$(ECO1_SYNTH)/synth_cells.txt \
	    openroad -no_init -no_splash -exit flow/cell_count.tcl
	@touch $@

eco1-synth: $(ECO1_STAMPS)/synth.done

# Sign-off's extraction of the start, as for release 1.0's own ECO
$(ECO1_STAMPS)/start.inputs: $(LAAGER_STAMPS)/finish.done laager-force
	$(call record_inputs,$(LAAGER_RESULTS)/6_final.odb $(LAAGER_RESULTS)/6_final.sdc)

$(ECO1_STAMPS)/start.done: $(ECO1_STAMPS)/start.inputs
	rm -rf $(ECO1_WORK)/start-input $(ECO1_START_SIGNOFF)
	mkdir -p $(ECO1_WORK)/start-input/results/ihp-sg13g2/laager/base
	ln -s $(abspath $(LAAGER_RESULTS))/6_final.odb $(ECO1_WORK)/start-input/results/ihp-sg13g2/laager/base/6_final.odb
	-signoff run signoff/laager.toml -D work=$(ECO1_WORK)/start-input --only parasitics -j 8 \
	    --out $(ECO1_START_SIGNOFF)
	$(LAAGER_PYTHON) -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['checks']['parasitics']['status'] != 'pass')" \
	    $(ECO1_START_SIGNOFF)/report.json
	@touch $@

ECO1_INPUTS = $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(LAAGER_RESULTS)/6_final.odb $(LAAGER_RESULTS)/6_final.sdc \
    $(LAAGER_REPORTS)/scan_chain_order.txt $(LAAGER_REPORTS)/scan_chains.txt $(LAAGER_SDC_FILES) \
    flow/config.mk eco/eco1.tcl flow/fastroute.tcl flow/grt_capacity.tcl flow/trunk_guides.tcl \
    flow/routing_layers.tcl flow/checks.tcl

$(ECO1_STAMPS)/eco.inputs: $(ECO1_STAMPS)/synth.done $(ECO1_STAMPS)/start.done laager-force
	$(call record_inputs,$(ECO1_INPUTS))

$(ECO1_STAMPS)/eco.done: $(ECO1_STAMPS)/eco.inputs
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	cp $(LAAGER_RESULTS)/6_final.odb $(ECO1_RESULTS)/5_0_start.odb
	cp $(LAAGER_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_0_start.sdc
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v
	LAAGER_ECO_PARASITICS=$(abspath $(ECO1_START_SIGNOFF))/parasitics \
	LAAGER_ECO1_START_REPORTS=$(abspath $(LAAGER_REPORTS)) \
	    $(ECO1_ORFS) run RUN_SCRIPT=eco/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1
	test -f $(ECO1_RESULTS)/5_route.odb
	cp $(LAAGER_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(LAAGER_PYTHON) flow/scan_logs.py $(ECO1_LOGS) 5_5_
	@touch $@

eco1: $(ECO1_STAMPS)/eco.done

$(ECO1_STAMPS)/finish.inputs: $(ECO1_STAMPS)/eco.done laager-force
	$(call record_inputs,$(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route.sdc $(filter-out $(LAAGER_RESULTS)/%,$(FINISH_INPUTS)))

$(ECO1_STAMPS)/finish.done: $(ECO1_STAMPS)/finish.inputs
	$(call laager_finish,$(ECO1_ORFS),$(ECO1_RESULTS),$(ECO1_RESULTS)/laager_chip.gds,$(ECO1_LAYOUT)/laager_chip.png)
	@touch $@

eco1-finish: $(ECO1_STAMPS)/finish.done

# Function checks of the patched copy, and its sign-off from inside the copy
eco1-function: eco1-src
	cd $(ECO1_SRC) && python3 -m pytest -q tests/test_model.py
	cd $(ECO1_SRC) && python3 model/make_cases.py --check tests/cases
	cd $(ECO1_SRC) && sh tests/unit/run_units.sh
	cd $(ECO1_SRC) && signoff run signoff/laager_eco1.toml --only design,bench,coverage,mutants -j 6 \
	    --out build/signoff-function

# The outline and its 52% come from release 1.0's placement, which the ECO
# keeps ([frozen] outline), so utilization is read there
ECO1_CHECKS = OWN_CHECKS_NAME=laager_eco1 OWN_CHECKS_RESULTS=../layout/results/ihp-sg13g2/laager/base \
    OWN_CHECKS_PLACED_ODB=../../laager/results/ihp-sg13g2/laager/base/3_place.odb \
    GATE_CHECKS_RESULTS=../layout/results/ihp-sg13g2/laager/base \
    GATE_CHECKS_REPORTS=../layout/reports/ihp-sg13g2/laager/base \
    GATE_CHECKS_SYNTH=../synth/results/ihp-sg13g2/laager/base/1_2_yosys.v

signoff-eco1: $(ECO1_STAMPS)/finish.done eco1-src
	status=0; \
	(cd $(ECO1_SRC) && signoff run signoff/laager_eco1.toml -j 8 $(SIGNOFF_ARGS)) || status=1; \
	if echo "$(SIGNOFF_ARGS)" | grep -q -- --record; then cp $(ECO1_SRC)/runs/signoff.csv runs/signoff.csv; fi; \
	$(MAKE) -C $(ECO1_SRC) own-checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) -C $(ECO1_SRC) gate-checks $(ECO1_CHECKS) || status=1; \
	(cd $(ECO1_SRC) && openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	    ../layout/results/ihp-sg13g2/laager/base/6_final.odb flow/config.mk \
	    --placed ../../laager/results/ihp-sg13g2/laager/base/3_place.odb) || status=1; \
	exit $$status
