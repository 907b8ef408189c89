# ECO revision: the result record on the north edge, from the base's routed database
ECO_BUILD ?= build/eco
ECO_BASE ?= $(BUILD)
ECO_FLOW_BUILD = $(abspath $(ECO_BUILD))
ECO_TCL = eco/coho_acq_eco.tcl eco/ports.tcl

.PHONY: eco-revision check-eco-cells test-eco-cells signoff-eco
eco-revision: $(ECO_BUILD)/final.gds

# A stage's log and its wall time, in seconds, go to the ECO's own logs.
define eco_stage
	@echo "== eco $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(ECO_BUILD)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -40 $(ECO_BUILD)/logs/$(1).log; exit $$status; fi
	@echo "   $$(cat $(ECO_BUILD)/logs/$(1).seconds) s, log $(ECO_BUILD)/logs/$(1).log"
endef

# pins, port buffers, repair and routing on a copy of the base
# The base's final.odb stays untouched. Its SPEF files are written with it and read beside it.
$(ECO_BUILD)/eco.stamp: $(ECO_BASE)/final.odb $(ECO_TCL) $(FLOW_TCL) FORCE
	@mkdir -p $(ECO_BUILD)/logs
	$(stamp)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	cp $(ECO_BASE)/final.odb $(ECO_BUILD)/base.odb
	$(call eco_stage,eco,FLOW_BUILD=$(ECO_FLOW_BUILD) ECO_BASE=$(abspath $(ECO_BASE)) $(OPENROAD) eco/coho_acq_eco.tcl)

# database, DEF, netlist, parasitics and port timing of the ECO revision
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco.odb flow/final.tcl eco/report.tcl $(ECO_TCL) $(FLOW_TCL) FORCE
	$(stamp)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(call eco_stage,final,FLOW_BUILD=$(ECO_FLOW_BUILD) REVISION=eco $(OPENROAD) flow/final.tcl)
	$(call eco_stage,ports,FLOW_BUILD=$(ECO_FLOW_BUILD) $(OPENROAD) eco/report.tcl)

# GDS, as for the base
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call eco_stage,gds,klayout -zz -rd design_name=coho_acq -rd in_def=$(ECO_FLOW_BUILD)/final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd layer_map= -rd out_file=$(ECO_FLOW_BUILD)/final.tmp.gds \
	  -rd tech_file=$(ECO_FLOW_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	mv $(ECO_BUILD)/final.tmp.gds $@

# cells that the ECO added, removed, resized or moved, at most 1,500, and an unchanged clock tree
check-eco-cells: $(ECO_BUILD)/final.odb
	scripts/count_eco_cells.sh $(ECO_BASE)/final.odb $(ECO_BUILD)/final.odb

# The count must refuse a moved clock buffer and 1,501 moved cells, each in a copy of the base.
test-eco-cells: $(ECO_BASE)/final.odb
	@mkdir -p $(ECO_BUILD)/cases
	@for case in clock_buffer_moved too_many_cells; do \
	  CASE_IN=$(ECO_BASE)/final.odb CASE_OUT=$(ECO_BUILD)/cases/$$case.odb \
	    $(OPENROAD) tests/cases/count_eco_cells/$$case.tcl > $(ECO_BUILD)/cases/$$case.log 2>&1 || exit 1; \
	  if scripts/count_eco_cells.sh $(ECO_BASE)/final.odb $(ECO_BUILD)/cases/$$case.odb >> $(ECO_BUILD)/cases/$$case.log 2>&1; \
	  then echo "FAIL  $$case: count_eco_cells.tcl passed it"; exit 1; fi; \
	  echo "PASS  $$case: $$(grep '^FAIL' $(ECO_BUILD)/cases/$$case.log)"; \
	done

# own checks and the sign-off run of the ECO revision
signoff-eco: $(ECO_BUILD)/final.gds
	scripts/count_eco_cells.sh $(ECO_BASE)/final.odb $(ECO_BUILD)/final.odb; count=$$?; \
	scripts/own_checks.sh $(ECO_BUILD) $(ECO_BUILD)/checks eco_; own=$$?; \
	signoff run signoff/coho_acq_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D base_build=$(ECO_BASE) -D eco_build=$(ECO_BUILD) \
	  --out $(SIGNOFF_OUT)/coho_acq_eco; status=$$?; \
	test $$count -eq 0 && test $$own -eq 0 && test $$status -eq 0
