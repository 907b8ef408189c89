SHELL := /bin/bash
.DEFAULT_GOAL := place

THREADS ?= 8
# level: base builds coho_acq (and, from its routed database, the ECO revision coho_acq_eco); 125 builds the speed
# grade coho_acq_125 in its own folder (make signoff-125)
REVISION ?= base
export REVISION
GRADE_BUILD ?= build/flow125
BUILD ?= $(if $(filter 125,$(REVISION)),$(GRADE_BUILD),build/flow)
RTL_DIR ?= $(CURDIR)/rtl
export FLOW_HOME ?= /opt/orfs/flow

export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export NUM_CORES = $(THREADS)
include flow/config.mk

export FLOW_BUILD = $(abspath $(BUILD))
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/coho_acq/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) RTL_DIR=$(RTL_DIR)
OPENROAD = openroad -no_init -exit -threads $(THREADS)
RTL = $(sort $(wildcard $(RTL_DIR)/*.v))
FLOW_TCL = flow/config.mk flow/open.tcl flow/settings.tcl constraints/coho_acq.sdc $(if $(filter 125,$(REVISION)),flow/grade125.tcl)

# A stage runs again only when the content of one of its inputs changes. Each stage keeps the sha256 of its
# inputs in a stamp, and the stamp is rewritten only when that list differs.
define stamp
	@mkdir -p $(BUILD)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's log and its wall time, in seconds, go to build/flow/logs.
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(BUILD)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -40 $(BUILD)/logs/$(1).log; exit $$status; fi
	@echo "   $$(cat $(BUILD)/logs/$(1).seconds) s, log $(BUILD)/logs/$(1).log"
endef

.PHONY: synth floorplan scan pdn place report check-constraints check-placement check-floorplan clean-flow FORCE
.PHONY: test-check-placement-125 test-idle-power-period check-reset-paths test-check-reset-paths
.PHONY: power-sources check-power-sources
FORCE:

.PHONY: cts grt route eco drivers clock_eco final signoff
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
drivers: $(BUILD)/drivers.odb
clock_eco: $(BUILD)/clock_eco.odb
final: $(BUILD)/final.gds

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
report: $(BUILD)/reports/timing.rpt

# synthesis
$(BUILD)/synth.stamp: $(RTL) flow/config.mk FORCE
	$(stamp)

$(BUILD)/synth.odb: $(BUILD)/synth.stamp
	@test -n "$(RTL)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(call run_stage,synth,$(ORFS) clean_synth synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# floorplan, macros, pins
$(BUILD)/floorplan.stamp: $(BUILD)/synth.odb flow/floorplan.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# scan flops, which must be swapped before the grid exists
$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

# power grid
$(BUILD)/pdn.stamp: $(BUILD)/scan.odb flow/pdn.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# global placement, chain stitching, repair, detailed placement
$(BUILD)/place.stamp: $(BUILD)/pdn.odb flow/place.tcl flow/scan_chains.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# timing and congestion at placement
$(BUILD)/report.stamp: $(BUILD)/place.odb flow/report.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/reports/timing.rpt: $(BUILD)/report.stamp
	@mkdir -p $(BUILD)/reports
	$(call run_stage,report,$(OPENROAD) flow/report.tcl)

# clock tree, repair at both corners
$(BUILD)/cts.stamp: $(BUILD)/place.odb flow/cts.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# macro diodes, global route, repair, antennas, fill
$(BUILD)/grt.stamp: $(BUILD)/cts.odb flow/grt.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(call run_stage,grt,$(OPENROAD) flow/grt.tcl)

# detailed route, then the antennas left by the router in a session of their own
$(BUILD)/route.stamp: $(BUILD)/grt.odb flow/route.tcl flow/route_antennas.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run_stage,route,{ $(OPENROAD) flow/route.tcl && $(OPENROAD) flow/route_antennas.tcl; })

# timing repair on the routed parasitics
$(BUILD)/eco.stamp: $(BUILD)/route.odb flow/eco.tcl flow/extract.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

# buffers at the weak drivers of long routed nets on failing setup paths (flow/driver_eco.tcl)
$(BUILD)/drivers.stamp: $(BUILD)/eco.odb flow/driver_eco.tcl flow/extract.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/drivers.odb: $(BUILD)/drivers.stamp
	$(call run_stage,drivers,$(OPENROAD) flow/driver_eco.tcl)

# clock-pin slew repair on the driver stage's database
# flow/clock_slew.tcl lists the clock pins above the target at the typical corner, on a fresh extraction;
# flow/clock_eco.tcl gives each one's driver the next buffer size and routes its nets again; the result is
# extracted and scanned again at the specification's 150 ps, and its list is printed.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
CLOCK_SLEW_TARGET = 0.140
CLOCK_SLEW = $(OPENROAD) flow/clock_slew.tcl
EXTRACT = $(OPENROAD) flow/extract.tcl

$(BUILD)/clock_eco.stamp: $(BUILD)/drivers.odb flow/clock_slew.tcl flow/clock_eco.tcl flow/extract.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/clock_eco.odb: $(BUILD)/clock_eco.stamp
	$(call run_stage,clock_eco,{ \
	  EXTRACT_DB=$(FLOW_BUILD)/drivers.odb EXTRACT_SPEF=$(FLOW_BUILD)/clock_eco_in.spef $(EXTRACT) && \
	  CLOCK_SLEW_DB=$(FLOW_BUILD)/drivers.odb CLOCK_SLEW_SPEF=$(FLOW_BUILD)/clock_eco_in.spef \
	    CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) CLOCK_SLEW_OUT=$(FLOW_BUILD)/clock_eco_in.list $(CLOCK_SLEW) && \
	  CLOCK_SLEW_LIST=$(FLOW_BUILD)/clock_eco_in.list $(OPENROAD) flow/clock_eco.tcl && \
	  EXTRACT_DB=$(FLOW_BUILD)/clock_eco.odb EXTRACT_SPEF=$(FLOW_BUILD)/clock_eco.spef $(EXTRACT) && \
	  CLOCK_SLEW_DB=$(FLOW_BUILD)/clock_eco.odb CLOCK_SLEW_SPEF=$(FLOW_BUILD)/clock_eco.spef \
	    CLOCK_SLEW_TARGET=0.150 CLOCK_SLEW_OUT=$(FLOW_BUILD)/clock_eco_out.list $(CLOCK_SLEW) && \
	  sed 's/^/clock_eco: over 150 ps after repair: /' $(FLOW_BUILD)/clock_eco_out.list; })

# the speed grade's SRAM read nets: diodes that the legaliser put far from their loads move into the unit's
# region, and the ECO's buffers at macro outputs go; a clock gate far from its tree's root goes beside it, and a
# round of hold repair follows when the routed result is below the hold margin (flow/grade125_reads.tcl)
$(BUILD)/reads.stamp: $(BUILD)/clock_eco.odb flow/grade125_reads.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/reads.odb: $(BUILD)/reads.stamp
	$(call run_stage,reads,$(OPENROAD) flow/grade125_reads.tcl)

# database, DEF, netlist and timing of the routed design
# The base opens the clock-slew repair's database, the speed grade that of its read-net stage.
FINAL_SOURCE = $(if $(filter 125,$(REVISION)),reads,clock_eco)

$(BUILD)/final.stamp: $(BUILD)/$(FINAL_SOURCE).odb flow/final.tcl $(FLOW_TCL) FORCE
	$(stamp)

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call run_stage,final,FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/final.tcl)

# GDS
# KLayout reads the LEFs named in the .lyt relative to the DEF's folder, and a DEF streamed with wrong paths
# loses its vias with warnings only, so the .lyt is written for the build folder.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call run_stage,gds,klayout -zz -rd design_name=coho_acq -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/final.tmp.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	mv $(BUILD)/final.tmp.gds $@

# ECO revision and hand-off views
include eco/eco.mk
include flow/handoff.mk

# checks on the placed design
CHECK_MODE ?= func
CHECK_SETTINGS ?= flow/settings.tcl

check-constraints: $(BUILD)/place.odb
	CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_MODE=$(CHECK_MODE) $(OPENROAD) scripts/check_constraints.tcl

check-placement: $(BUILD)/place.odb
	CHECK_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) scripts/check_placement.tcl

# The placement check must refuse a cell of the speed grade's region in the strip at u_srf's pins.
test-check-placement-125:
	$(GRADE) $(GRADE_BUILD)/place.odb
	REVISION=125 tests/cases/check_placement/run.sh $(GRADE_BUILD)/place.odb $(GRADE_BUILD)/cases/check_placement

# The idle power check must refuse a workload simulated at the base's period for the speed grade.
test-idle-power-period: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/cases
	set -a; . tests/cases/idle_power/wrong_period.env; set +a; \
	if scripts/idle_power.sh $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/cases/idle_power \
	  > $(BUILD)/cases/idle_power_wrong_period.log 2>&1; then \
	  echo "FAIL  wrong_period: idle_power.sh passed it"; exit 1; \
	fi; \
	grep '^FAIL' $(BUILD)/cases/idle_power_wrong_period.log

# no reset input may reach an SRAM's synchronous inputs between edges
check-reset-paths:
	scripts/check_reset_paths.sh rtl $(BUILD)/reset_paths

# The reset-path check must refuse a request register with an asynchronous clear, one that loads from a register
# with an asynchronous clear, and a command unit's register that writes a register-port table; it must pass one
# cleared at an edge from sources cleared at an edge, and list a command unit's register that writes the work array.
RESET_PATH_BAD = cleared_by_reset mixed_request table_write_by_unit
RESET_PATH_GOOD = cleared_at_edge command_unit

test-check-reset-paths:
	@mkdir -p $(BUILD)/cases
	for case in $(RESET_PATH_BAD); do \
	  if scripts/check_reset_paths.sh tests/cases/check_reset_paths/$$case $(BUILD)/cases/reset_paths_$$case \
	    > $(BUILD)/cases/reset_paths_$$case.log 2>&1; then \
	    echo "FAIL  $$case: check_reset_paths.sh passed it"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BUILD)/cases/reset_paths_$$case.log || exit 1; \
	done
	for case in $(RESET_PATH_GOOD); do \
	  scripts/check_reset_paths.sh tests/cases/check_reset_paths/$$case $(BUILD)/cases/reset_paths_$$case \
	    > $(BUILD)/cases/reset_paths_$$case.log 2>&1 || { cat $(BUILD)/cases/reset_paths_$$case.log; exit 1; }; \
	  grep '^PASS' $(BUILD)/cases/reset_paths_$$case.log || exit 1; \
	done
	grep -q 'listed, not a miss: 1 request register inputs of the fit' $(BUILD)/cases/reset_paths_command_unit.log

# The reset bench's run through the register bridge's registers, which no sign-off bench can reach (the mutant build
# is flat).
test-mixed-clear:
	BUILD=$(abspath $(BUILD))/reset_bench tests/unit/reset/run.sh +test=mixed_clear

check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$(FLOW_BUILD)/place.odb CHECK_SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# feed points of the drop analysis, from the power grid
power-sources: $(BUILD)/pdn.odb
	POWER_DB=$(FLOW_BUILD)/pdn.odb POWER_OUT=$(CURDIR)/signoff/coho_acq.power.toml $(OPENROAD) scripts/power_sources.tcl

check-power-sources: $(BUILD)/pdn.odb
	POWER_DB=$(FLOW_BUILD)/pdn.odb POWER_OUT=$(FLOW_BUILD)/coho_acq.power.toml $(OPENROAD) scripts/power_sources.tcl
	cmp signoff/coho_acq.power.toml $(BUILD)/coho_acq.power.toml || \
	  { echo "signoff/coho_acq.power.toml does not follow the power grid: run make power-sources"; exit 1; }

clean-flow:
	rm -rf $(BUILD)

# reference model and its cases
.PHONY: model test signoff-ci signoff-early
model:
	python3 model/test_model.py
	python3 model/gen_cases.py
	python3 tests/cases/generate.py

# sign-off groups that need no layout, then the flow through placement and its checks
SIGNOFF_OUT = build/signoff

signoff-ci:
	signoff run signoff/coho_acq.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# every level to GDS, with its hand-off views, own checks and sign-off run
signoff: signoff-base signoff-125

# the base and the ECO revision
# Once the base has reached GDS, two branches run side by side: the base's views, own checks and sign-off, and the
# ECO revision's build, views, own checks and sign-off. The ECO branch's output goes to its log and is printed after
# it ends. Each step runs even when an earlier one fails, and make fails afterwards.
SIGNOFF_JOBS ?= $(THREADS)

# SIGNOFF_ARGS passes further options to every level's sign-off run, for example --record.
SIGNOFF_ARGS ?=

signoff-base: $(BUILD)/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) check-power-sources; power=$$?; \
	{ $(MAKE) eco-revision && $(MAKE) handoff-eco && $(MAKE) signoff-eco; } > $(SIGNOFF_OUT)/eco_branch.log 2>&1 & \
	eco_pid=$$!; \
	$(MAKE) handoff-base; handoff=$$?; \
	scripts/own_checks.sh $(BUILD); own=$$?; \
	signoff run signoff/coho_acq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/coho_acq; status=$$?; \
	wait $$eco_pid; eco=$$?; \
	echo "== ECO revision branch, log $(SIGNOFF_OUT)/eco_branch.log"; cat $(SIGNOFF_OUT)/eco_branch.log; \
	$(MAKE) check-timing-model; model=$$?; \
	echo "signoff steps: power sources $$power, base views $$handoff, base own checks $$own, base sign-off $$status," \
	  "ECO revision $$eco, timing models $$model (0 is a pass)"; \
	test $$power -eq 0 && test $$handoff -eq 0 && test $$own -eq 0 && test $$status -eq 0 && test $$eco -eq 0 && \
	  test $$model -eq 0

# the speed grade coho_acq_125, in its own build folder
# The own checks run beside its sign-off, and their output is printed after it ends.
GRADE = $(MAKE) REVISION=125 BUILD=$(GRADE_BUILD)

.PHONY: grade signoff-base signoff-125 signoff-early-125
grade:
	$(GRADE) $(GRADE_BUILD)/final.gds

signoff-125: grade
	@mkdir -p $(SIGNOFF_OUT)
	$(GRADE) check-power-sources; power=$$?; \
	$(MAKE) handoff-125; handoff=$$?; \
	REVISION=125 scripts/own_checks.sh $(GRADE_BUILD) $(GRADE_BUILD)/checks grade_ \
	  > $(SIGNOFF_OUT)/own_checks_125.log 2>&1 & own_pid=$$!; \
	signoff run signoff/coho_acq_125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) -D grade_build=$(GRADE_BUILD) \
	  --out $(SIGNOFF_OUT)/coho_acq_125; status=$$?; \
	wait $$own_pid; own=$$?; \
	echo "== own checks, log $(SIGNOFF_OUT)/own_checks_125.log"; cat $(SIGNOFF_OUT)/own_checks_125.log; \
	$(MAKE) check-timing-model-125; model=$$?; \
	echo "signoff steps: power sources $$power, views $$handoff, own checks $$own, sign-off $$status," \
	  "timing models $$model (0 is a pass)"; \
	test $$power -eq 0 && test $$handoff -eq 0 && test $$own -eq 0 && test $$status -eq 0 && test $$model -eq 0

signoff-early-125:
	$(GRADE) $(GRADE_BUILD)/place.odb
	signoff run signoff/coho_acq_125.toml --early $(GRADE_BUILD)/place.odb -D grade_build=$(GRADE_BUILD) \
	  --out $(SIGNOFF_OUT)/early_125

signoff-early: $(BUILD)/place.odb
	signoff run signoff/coho_acq.toml --early $(BUILD)/place.odb --out $(SIGNOFF_OUT)/early

test:
	python3 model/test_model.py
	$(MAKE) signoff-ci
	$(MAKE) check-reset-paths
	$(MAKE) test-check-reset-paths
	$(MAKE) test-mixed-clear
	$(MAKE) place
	$(MAKE) CHECK_MODE=func check-constraints
	$(MAKE) CHECK_MODE=shift check-constraints
	$(MAKE) check-placement
	$(MAKE) check-floorplan
	$(MAKE) check-power-sources
	$(MAKE) signoff-early
	signoff run signoff/coho_acq_125.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_125
	$(MAKE) signoff-early-125
	$(GRADE) CHECK_MODE=func check-constraints
	$(GRADE) check-placement
	$(GRADE) check-floorplan
	$(MAKE) test-check-placement-125
