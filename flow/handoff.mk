# Hand-off views of the final chip, taken from the flow's results as they
# stand (make finish first). A view is made again when the content of its
# inputs changes, not their dates.

HANDOFF_DIR     ?= build/handoff
HANDOFF_RESULTS ?= $(LAAGER_RESULTS)
HANDOFF_DB       = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_STAMPS   = $(HANDOFF_DIR)/stamps
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift

HANDOFF_VIEWS = $(HANDOFF_DIR)/laager_chip.gds $(HANDOFF_DIR)/laager_chip.lef \
    $(HANDOFF_DIR)/laager_chip.v $(HANDOFF_DIR)/laager_chip.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/laager_chip_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/laager_chip_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/laager_chip_$(mode).sdc) \
    $(HANDOFF_DIR)/pad_map.rst

.PHONY: handoff pad-map handoff-force

handoff-force:

handoff: $(HANDOFF_VIEWS)
	{ echo "laager_chip hand-off views, made at commit $$(git rev-parse --short HEAD)"; \
	  echo "from $(HANDOFF_DB)"; sha256sum $(HANDOFF_DB); echo; \
	  cat $(HANDOFF_LOGS)/spef_source.txt; echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $(HANDOFF_DIR)/manifest.txt
	@echo "Hand-off views in $(HANDOFF_DIR), listed in manifest.txt"

# A view's input record is rewritten only when a file or the tool changed
define handoff_inputs
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@{ sha256sum $(1) && openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PRECIOUS: $(HANDOFF_STAMPS)/liberty_%.inputs $(HANDOFF_STAMPS)/sdc_%.inputs

# GDS with seal ring and fill
$(HANDOFF_STAMPS)/gds.inputs: handoff-force
	$(call handoff_inputs,$(HANDOFF_RESULTS)/laager_chip.gds)

$(HANDOFF_DIR)/laager_chip.gds: $(HANDOFF_STAMPS)/gds.inputs
	cp $(HANDOFF_RESULTS)/laager_chip.gds $@

# LEF abstract and the netlists without and with supply pins
HANDOFF_ABSTRACT = $(HANDOFF_DIR)/laager_chip.lef $(HANDOFF_DIR)/laager_chip.v $(HANDOFF_DIR)/laager_chip.pg.v

$(HANDOFF_STAMPS)/abstract.inputs: handoff-force
	$(call handoff_inputs,$(HANDOFF_DB) flow/handoff.tcl)

$(HANDOFF_ABSTRACT) &: $(HANDOFF_STAMPS)/abstract.inputs
	rm -f $(HANDOFF_ABSTRACT)
	HANDOFF_VIEW=abstract HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_DIR)/laager_chip.lef \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/laager_chip.v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/laager_chip.pg.v \
	    $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/abstract.log; exit 1; }

# Parasitics. Sign-off's extraction is taken where it was made from this
# very database. Otherwise the platform's rules, which hold one RC model,
# give the same nominal SPEF for every corner.
HANDOFF_SIGNOFF ?= build/signoff/laager
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/laager_chip_$(corner).spef)
HANDOFF_SIGNOFF_FILES = $(wildcard $(HANDOFF_SIGNOFF)/layout/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef))

$(HANDOFF_STAMPS)/spef.inputs: handoff-force
	$(call handoff_inputs,$(HANDOFF_DB) $(HANDOFF_SIGNOFF_FILES) $(HANDOFF_RCX_RULES) flow/handoff.tcl)

$(HANDOFF_SPEFS) &: $(HANDOFF_STAMPS)/spef.inputs
	rm -f $(HANDOFF_SPEFS) $(HANDOFF_LOGS)/spef_source.txt
	if cmp -s $(HANDOFF_DB) $(HANDOFF_SIGNOFF)/layout/final.odb \
	    $(foreach corner,$(HANDOFF_CORNERS),&& test -s $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef); then \
	    true $(foreach corner,$(HANDOFF_CORNERS), \
	        && cp $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF_DIR)/laager_chip_$(corner).spef) \
	    && echo "SPEF: sign-off's extraction per corner, $(HANDOFF_SIGNOFF)/parasitics" \
	        > $(HANDOFF_LOGS)/spef_source.txt; \
	else \
	    HANDOFF_VIEW=parasitics HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	        HANDOFF_SPEF=$(HANDOFF_LOGS)/nominal.spef \
	        $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/parasitics.log 2>&1 \
	    $(foreach corner,$(HANDOFF_CORNERS),&& cp $(HANDOFF_LOGS)/nominal.spef $(HANDOFF_DIR)/laager_chip_$(corner).spef) \
	    && echo "SPEF: $(notdir $(HANDOFF_RCX_RULES)) at nominal RC for every corner" \
	        > $(HANDOFF_LOGS)/spef_source.txt; \
	fi
	cat $(HANDOFF_LOGS)/spef_source.txt

# Timing models in function mode, one session per corner, since with several
# corners loaded the fast model takes slow delays. The SDC's board drivers
# and loads are left out, because the model would count the driver into
# every arc and its tables already span the load.
HANDOFF_LIBRARIES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LIBERTY_slow_1p08V_125C = $(HANDOFF_LIBRARIES)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(HANDOFF_LIBRARIES)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(HANDOFF_LIBRARIES)/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBERTY_typ_1p20V_25C = $(HANDOFF_LIBRARIES)/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(HANDOFF_LIBRARIES)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(HANDOFF_LIBRARIES)/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBERTY_fast_1p32V_m40C = $(HANDOFF_LIBRARIES)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(HANDOFF_LIBRARIES)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(HANDOFF_LIBRARIES)/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

$(HANDOFF_STAMPS)/liberty_%.inputs: $(HANDOFF_DIR)/laager_chip_%.spef handoff-force
	$(call handoff_inputs,$(HANDOFF_DB) $< constraints/laager_func.sdc flow/handoff.tcl $(HANDOFF_LIBERTY_$*))

$(HANDOFF_DIR)/laager_chip_%.lib: $(HANDOFF_STAMPS)/liberty_%.inputs
	rm -f $@
	grep -v -e '^set_driving_cell' -e '^set_load' constraints/laager_func.sdc > $(HANDOFF_LOGS)/model_$*.sdc
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_SDC=$(HANDOFF_LOGS)/model_$*.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/laager_chip_$*.spef HANDOFF_LIB=$@ \
	    $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }
	test -s $@

# Constraints by mode
$(HANDOFF_STAMPS)/sdc_%.inputs: handoff-force
	$(call handoff_inputs,constraints/laager_$*.sdc)

$(HANDOFF_DIR)/laager_chip_%.sdc: $(HANDOFF_STAMPS)/sdc_%.inputs
	cp constraints/laager_$*.sdc $@

# Pad map, in the hand-off and in doc/ (PAD_MAP_RUN names the run there)
$(HANDOFF_STAMPS)/pad_map.inputs: handoff-force
	$(call handoff_inputs,$(HANDOFF_DB) scripts/pad_map.py)

$(HANDOFF_DIR)/pad_map.rst: $(HANDOFF_STAMPS)/pad_map.inputs
	$(HANDOFF_OPENROAD) -python scripts/pad_map.py $(HANDOFF_DB) $@

PAD_MAP_RUN ?=

pad-map:
	$(HANDOFF_OPENROAD) -python scripts/pad_map.py $(HANDOFF_DB) doc/pad_map.rst $(PAD_MAP_RUN)
