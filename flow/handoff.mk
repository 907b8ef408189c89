# revision
HANDOFF_ECO_BUILD ?= $(or $(ECO_BUILD),build/eco)
HANDOFF_REVISION ?= base
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_DESIGN ?= coho_acq
HANDOFF_DIR = $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_NAME = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
HANDOFF_INPUTS = $(addprefix $(HANDOFF_BUILD)/,final.odb final.gds final.v final.spef final_slow.spef final_fast.spef)
HANDOFF_SCRIPTS = flow/handoff.mk flow/handoff_abstract.tcl flow/handoff_check_abstract.tcl flow/handoff_sdc.tcl \
  flow/handoff_model.tcl constraints/coho_acq.sdc flow/config.mk
HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS = $(addprefix $(HANDOFF_NAME),.gds .lef .v _pins.csv _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_OPENROAD = timeout 3600 $(OPENROAD)

# corners
# Every corner reads the nominal extraction, as the sign-off does.
HANDOFF_TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
handoff_libs_slow = $(SLOW_LIB_FILES)
handoff_libs_typ = $(HANDOFF_TYP_LIB_FILES)
handoff_libs_fast = $(FAST_LIB_FILES)
handoff_spef_slow = final_slow.spef
handoff_spef_typ = final.spef
handoff_spef_fast = final_fast.spef

# A step's log and wall time go to the revision's handoff/logs.
define handoff_step
	@echo "== handoff $(HANDOFF_REVISION) $(1)"
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(HANDOFF_LOGS)/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_LOGS)/$(1).log; exit $$status; fi
	@echo "   $$(cat $(HANDOFF_LOGS)/$(1).seconds) s, log $(HANDOFF_LOGS)/$(1).log"
endef

.PHONY: handoff handoff-base handoff-eco handoff-125 handoff-views
.PHONY: check-timing-model check-timing-model-125 check-timing-model-views check-timing-model-case
HANDOFF_MAKEFILE = $(firstword $(MAKEFILE_LIST))

handoff: handoff-base handoff-eco handoff-125

handoff-base:
	$(MAKE) -f $(HANDOFF_MAKEFILE) handoff-views HANDOFF_REVISION=base HANDOFF_BUILD=$(BUILD) \
	  HANDOFF_DESIGN=coho_acq

handoff-eco:
	$(MAKE) -f $(HANDOFF_MAKEFILE) handoff-views HANDOFF_REVISION=eco HANDOFF_BUILD=$(HANDOFF_ECO_BUILD) \
	  HANDOFF_DESIGN=coho_acq_eco

handoff-125:
	$(MAKE) -f $(HANDOFF_MAKEFILE) handoff-views REVISION=125 HANDOFF_REVISION=125 HANDOFF_BUILD=$(GRADE_BUILD) \
	  HANDOFF_DESIGN=coho_acq_125

handoff-views: $(HANDOFF_VIEWS)

# inputs
# The revision's routed files are named here by no rule of the flow, so a hand-off never starts a stage: each
# revision must have reached GDS first. The views are written again when the content of a file changes.
$(HANDOFF_DIR)/inputs.stamp: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "missing $$file: revision $(HANDOFF_REVISION) has not reached GDS"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_LOGS)
	@sha256sum $(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout and netlist
$(HANDOFF_NAME).gds: $(HANDOFF_DIR)/inputs.stamp
	cp $(HANDOFF_BUILD)/final.gds $@

$(HANDOFF_NAME).v: $(HANDOFF_DIR)/inputs.stamp
	cp $(HANDOFF_BUILD)/final.v $@

$(HANDOFF_NAME)_%.spef: $(HANDOFF_DIR)/inputs.stamp
	cp $(HANDOFF_BUILD)/$(handoff_spef_$*) $@

# abstract and pin order
$(HANDOFF_NAME).lef $(HANDOFF_NAME)_pins.csv &: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_step,abstract,HANDOFF_DB=$(HANDOFF_BUILD)/final.odb HANDOFF_LEF=$(HANDOFF_NAME).lef.tmp \
	  HANDOFF_PINS=$(HANDOFF_NAME)_pins.csv.tmp $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl)
	$(call handoff_step,check_abstract,HANDOFF_DB=$(HANDOFF_BUILD)/final.odb HANDOFF_LEF=$(HANDOFF_NAME).lef.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff_check_abstract.tcl)
	@grep '^PASS' $(HANDOFF_LOGS)/check_abstract.log
	mv $(HANDOFF_NAME)_pins.csv.tmp $(HANDOFF_NAME)_pins.csv
	mv $(HANDOFF_NAME).lef.tmp $(HANDOFF_NAME).lef

# constraints of each mode, as OpenSTA writes them
$(HANDOFF_NAME)_func.sdc $(HANDOFF_NAME)_shift.sdc: $(HANDOFF_NAME)_%.sdc: $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_step,sdc_$*,REVISION=$(HANDOFF_REVISION) HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_BUILD)/final.odb \
	  HANDOFF_LIBS="$(handoff_libs_slow)" HANDOFF_SPEF=$(HANDOFF_BUILD)/final_slow.spef HANDOFF_SDC=$@.tmp \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)
	mv $@.tmp $@

# timing models, one session a corner
$(HANDOFF_NAME)_%.lib: $(HANDOFF_NAME)_func.sdc $(HANDOFF_DIR)/inputs.stamp
	$(call handoff_step,model_$*,HANDOFF_DB=$(HANDOFF_BUILD)/final.odb HANDOFF_LIBS="$(handoff_libs_$*)" \
	  HANDOFF_SPEF=$(HANDOFF_BUILD)/$(handoff_spef_$*) HANDOFF_SDC=$< HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/model_$*.sdc \
	  HANDOFF_LIBRARY=$(HANDOFF_DESIGN)_$* HANDOFF_LIB=$@.tmp $(HANDOFF_OPENROAD) flow/handoff_model.tcl)
	mv $@.tmp $@

# slow and fast models against the routed block
check-timing-model:
	$(MAKE) -f $(HANDOFF_MAKEFILE) check-timing-model-views HANDOFF_REVISION=base HANDOFF_BUILD=$(BUILD) \
	  HANDOFF_DESIGN=coho_acq
	$(MAKE) -f $(HANDOFF_MAKEFILE) check-timing-model-views HANDOFF_REVISION=eco HANDOFF_BUILD=$(HANDOFF_ECO_BUILD) \
	  HANDOFF_DESIGN=coho_acq_eco

check-timing-model-125:
	$(MAKE) -f $(HANDOFF_MAKEFILE) check-timing-model-views REVISION=125 HANDOFF_REVISION=125 \
	  HANDOFF_BUILD=$(GRADE_BUILD) HANDOFF_DESIGN=coho_acq_125

check-timing-model-views: $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_fast.lib
	REVISION=$(HANDOFF_REVISION) scripts/check_timing_model.sh $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_fast.lib \
	  $(HANDOFF_BUILD) $(HANDOFF_LOGS)/check_timing_model

# the check on bad models, which it must refuse
check-timing-model-case: $(HANDOFF_NAME)_slow.lib $(HANDOFF_NAME)_fast.lib
	REVISION=$(HANDOFF_REVISION) tests/cases/check_timing_model/run.sh $(HANDOFF_NAME)_slow.lib \
	  $(HANDOFF_NAME)_fast.lib $(HANDOFF_BUILD) $(HANDOFF_LOGS)/check_timing_model_case
