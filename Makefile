# ============================================================================
# Makefile : tsn_bridge implementation flow
# ============================================================================

# Revision A unless DESIGN=tsn_bridge_revb is given
DESIGN    := tsn_bridge
BUILD_DIR ?= build/$(DESIGN)
RTL_DIR   ?= rtl

# Package first, then every other source in the RTL folder
RTL_FILES := $(RTL_DIR)/tsn_pkg.sv $(filter-out $(RTL_DIR)/tsn_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SDC_FUNC  := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc
SETTINGS  := flow/settings.tcl flow/common.tcl

SHELL     := /bin/bash
YOSYS     ?= yosys
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

export DESIGN BUILD_DIR RTL_FILES SDC_FUNC SDC_SHIFT

# OpenROAD draws its pictures without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan scan pdn global_place place cts cts_repair global_route detail_route eco finish gds picture trial-route \
        check-floorplan test-check-floorplan early clock-tree-report test-clock-tree-report \
        project-checks signoff clean test FORCE
.DELETE_ON_ERROR:

all: place

include eco/revb.mk
include eco/revb_tb.mk
include scripts/revb_directed.mk
include eco/equiv.mk
include flow/views.mk

# ============================================================================
# Stage inputs by content
# ============================================================================
# Each stage depends on a stamp holding checksums of its own inputs. The stamp
# is rewritten only when a checksum changes, so a checkout laid down afresh
# with new dates reruns nothing.
define stamp
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD_DIR)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc_area.script flow/settings.tcl,$(RTL_FILES))
$(BUILD_DIR)/floorplan.inputs: FORCE
	$(call stamp,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/scan.inputs: FORCE
	$(call stamp,flow/scan.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/pdn.inputs: FORCE
	$(call stamp,flow/pdn.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/global_place.inputs: FORCE
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl flow/bank_row.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/place.inputs: FORCE
	$(call stamp,flow/place.tcl flow/bank_row.tcl scripts/layout_picture.py $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/cts.inputs: FORCE
	$(call stamp,flow/cts.tcl flow/clock_trunk.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/cts_repair.inputs: FORCE
	$(call stamp,flow/cts_repair.tcl flow/bank_row.tcl flow/corner_rc.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/global_route.inputs: FORCE
	$(call stamp,flow/global_route.tcl flow/antenna.tcl flow/bank_row.tcl flow/corner_rc.tcl flow/route_abstract.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/detail_route.inputs: FORCE
	$(call stamp,flow/detail_route.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/eco.inputs: FORCE
	$(call stamp,flow/eco.tcl flow/antenna.tcl flow/spef_corners.tcl $(SETTINGS) $(SDC_FUNC))
$(BUILD_DIR)/finish.inputs: FORCE
	$(call stamp,flow/finish.tcl flow/spef_corners.tcl scripts/port_budgets.tcl $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT),$(FINISH_FROM))
$(BUILD_DIR)/gds.inputs: FORCE
	$(call stamp,flow/gds.py)

# ============================================================================
# Stages
# ============================================================================
# An OpenROAD stage logs to its own file and shows the flow's own lines.
define openroad_stage
	$(OPENROAD) -no_init -exit flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || \
	  { grep -E "ERROR|^FLOW" $(BUILD_DIR)/$(1).log | tail -20; exit 1; }
	@grep -E "^FLOW" $(BUILD_DIR)/$(1).log || true
endef

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan:      $(BUILD_DIR)/scan.odb
pdn:          $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place:        $(BUILD_DIR)/place.odb
cts:          $(BUILD_DIR)/cts.odb
cts_repair:   $(BUILD_DIR)/cts_repair.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
eco:          $(BUILD_DIR)/eco.odb
finish:       $(BUILD_DIR)/final.odb
gds:          $(BUILD_DIR)/final.gds

# Revision B's netlist comes from revb-synth in eco/revb.mk
ifneq ($(DESIGN),$(REVB_DESIGN))
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(YOSYS) -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@tail -n +2 $(BUILD_DIR)/reports/synth_units.txt | awk '{ cells += $$3 } END { print "FLOW cells in units", cells }'
endif

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.inputs
	$(call openroad_stage,floorplan)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/scan.inputs
	$(call openroad_stage,scan)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb $(BUILD_DIR)/pdn.inputs
	$(call openroad_stage,pdn)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/global_place.inputs
	$(call openroad_stage,global_place)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/global_place.odb $(BUILD_DIR)/place.inputs
	$(call openroad_stage,place)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(BUILD_DIR)/cts.inputs
	$(call openroad_stage,cts)

$(BUILD_DIR)/cts_repair.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts_repair.inputs
	$(call openroad_stage,cts_repair)

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts_repair.odb $(BUILD_DIR)/global_route.inputs
	$(call openroad_stage,global_route)

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb $(BUILD_DIR)/detail_route.inputs
	$(call openroad_stage,detail_route)

# The last violations are repaired on the routed database, as a stage.
# Setup sizing, hold buffers and antenna diodes in rounds, each in a session of its own
# that reads the previous round's database. Two rounds left 7 of R33's 493
# antenna nets (R35), so there are three; a round that finds neither a hold
# miss, a setup miss nor an antenna net writes the database it read and ends.
ECO_ROUNDS := 1 2 3
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/detail_route.odb $(BUILD_DIR)/eco.inputs
	@for round in $(ECO_ROUNDS); do \
	  echo "ECO round $$round"; \
	  ECO_ROUND=$$round $(OPENROAD) -no_init -exit flow/eco.tcl > $(BUILD_DIR)/eco_$$round.log 2>&1 || \
	    { grep -E "ERROR|^FLOW" $(BUILD_DIR)/eco_$$round.log | tail -20; exit 1; }; \
	  grep -E "^FLOW" $(BUILD_DIR)/eco_$$round.log; \
	done
	cp $(BUILD_DIR)/eco_$(lastword $(ECO_ROUNDS)).odb $@

# The finish stage writes the netlist, DEF and SPEF beside final.odb. With
# ECO=0 it takes the detailed route, and the ECO stage is left out.
ECO ?= 1
FINISH_FROM := $(if $(filter 0,$(ECO)),detail_route,eco)
export FINISH_FROM
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINISH_FROM).odb $(BUILD_DIR)/finish.inputs
	$(call openroad_stage,finish)

# ============================================================================
# GDS
# ============================================================================
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
KIT_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/gds.inputs
	GDS_DEF=$(BUILD_DIR)/final.def GDS_LEFS="$(KIT_LEFS)" GDS_FILES="$(KIT_GDS)" \
	  GDS_TECH=$(PLATFORM_DIR)/sg13g2.lyt GDS_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_TOP=$(DESIGN) GDS_OUT=$@ \
	  $(PYTHON_EXE) flow/gds.py > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	@tail -1 $(BUILD_DIR)/gds.log

# Routed picture for the run record
picture: $(BUILD_DIR)/final.png

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_LEFS="$(KIT_LEFS)" \
	  PICTURE_LAYERS=$(PLATFORM_DIR)/sg13g2.lyp PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  $(PYTHON_EXE) scripts/layout_picture.py

# ============================================================================
# Checks
# ============================================================================
CHECK_STAGE ?= place
export CHECK_STAGE

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE).odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|CHECK)" $(BUILD_DIR)/check_floorplan.log; exit $$status

# The check must reject a settings file that routes signals on TopMetal2,
# and one whose core differs from the database's.
define floorplan_case
	@CHECK_SETTINGS=tests/cases/$(1).tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/check_$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^FAIL $(2)" $(BUILD_DIR)/check_$(1).log || { echo "FAIL $(2) was not reported"; exit 1; }; \
	  if [ $$status -eq 0 ]; then echo "FAIL check_floorplan passed tests/cases/$(1).tcl"; exit 1; fi; \
	  echo "PASS check_floorplan rejects tests/cases/$(1).tcl"
endef

test-check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE).odb
	$(call floorplan_case,floorplan_wrong_layers,routing_layers)
	$(call floorplan_case,floorplan_wrong_outline,outline)

# Insertion delay and skew of core_clk over every sink, SRAM clock pins too
CLOCK_STAGE ?= final
export CLOCK_STAGE

clock-tree-report: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	$(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl > $(BUILD_DIR)/clock_tree_report.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|CLOCK)" $(BUILD_DIR)/clock_tree_report.log; exit $$status

# The report must reject limits that no tree meets, and a database without a tree.
test-clock-tree-report: $(BUILD_DIR)/$(CLOCK_STAGE).odb $(BUILD_DIR)/place.odb
	@CHECK_SETTINGS=tests/cases/clock_tree_tight_limits.tcl \
	  $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl > $(BUILD_DIR)/clock_tree_tight_limits.log 2>&1; \
	  status=$$?; \
	  grep -E "^FAIL (skew|insertion_delay)" $(BUILD_DIR)/clock_tree_tight_limits.log || { echo "FAIL tight limits were not reported"; exit 1; }; \
	  if [ $$status -eq 0 ]; then echo "FAIL clock_tree_report passed tight limits"; exit 1; fi; \
	  echo "PASS clock_tree_report rejects tests/cases/clock_tree_tight_limits.tcl"
	@CLOCK_STAGE=place \
	  $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl > $(BUILD_DIR)/clock_tree_no_tree.log 2>&1; \
	  status=$$?; \
	  grep -E "^FAIL clock_tree cannot measure" $(BUILD_DIR)/clock_tree_no_tree.log || { echo "FAIL a missing tree was not reported"; exit 1; }; \
	  if [ $$status -eq 0 ]; then echo "FAIL clock_tree_report passed place.odb"; exit 1; fi; \
	  echo "PASS clock_tree_report rejects place.odb, which has no tree"

# Bounded trial global route of a placed checkpoint, with the bank channels'
# load and an overflow picture
trial-route: $(BUILD_DIR)/$(CHECK_STAGE).odb
	TRIAL_STAGE=$(CHECK_STAGE) $(OPENROAD) -no_init -exit flow/trial_route.tcl > $(BUILD_DIR)/trial_route.log 2>&1 || \
	  { grep -E "ERROR|^FLOW" $(BUILD_DIR)/trial_route.log | tail -5; exit 1; }
	@grep -E "^FLOW" $(BUILD_DIR)/trial_route.log || true

early: $(BUILD_DIR)/$(CHECK_STAGE).odb $(SDC_FUNC) $(SDC_SHIFT)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD_DIR)/$(CHECK_STAGE).odb --out build/signoff/early

clean:
	rm -rf $(BUILD_DIR)

# ============================================================================
# Sign-off
# ============================================================================
# Rebuilds every stage whose inputs changed, then runs the sign-off and the
# project's own checks, for both revisions unless DESIGN is given on the
# command line. Revision A goes first, because revision B's [frozen] table
# compares its layout with revision A's final database. Every step of both
# runs, and each summary line counts them.
# The floorplan and scan check reads the global placement, where the starting
# utilization is defined.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
SIGNOFF_ARGS  ?=
SIGNOFF_STEPS := signoff-run clock-tree-report test-clock-tree-report check-floorplan test-check-floorplan \
                 project-checks
ifeq ($(origin DESIGN),command line)
SIGNOFF_DESIGNS := $(DESIGN)
else
SIGNOFF_DESIGNS ?= tsn_bridge $(REVB_DESIGN)
endif

.PHONY: signoff-design
signoff:
	@failed=0; \
	for design in $(SIGNOFF_DESIGNS); do \
	  echo "=== sign-off of $$design"; \
	  $(MAKE) --no-print-directory signoff-design DESIGN=$$design || { failed=$$((failed + 1)); echo "FAIL $$design"; }; \
	done; \
	echo "$(words $(SIGNOFF_DESIGNS)) designs, $$failed failed"; \
	test $$failed -eq 0

signoff-design: $(BUILD_DIR)/final.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step CHECK_STAGE=global_place; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$(DESIGN): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Revision B's SDC of each mode is made from revision A's by eco/revb.mk.
.PHONY: signoff-run
signoff-run: $(BUILD_DIR)/final.gds $(SDC_FUNC) $(SDC_SHIFT)
ifeq ($(DESIGN),$(REVB_DESIGN))
signoff-run: $(REVB_DIR)/design.json
endif
signoff-run:
	$(SIGNOFF) run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# The scan shift and four-state reset simulations, each with its failing
# cases, from scripts/checks.mk
PROJECT_CHECKS := scan-shift test-scan-shift reset-four-state test-reset-four-state

project-checks:
	@passed=0; failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f Makefile -f scripts/checks.mk $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$check"; \
	  fi; \
	done; \
	echo "project checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks of both revisions need only the sources, so they run
# beside the flow to global placement, revision B's on its patched RTL and
# bench, so that a change to revision A's RTL is also tried on revision B.
# The three checks of the placed database then run side by side. Each step
# writes its exit code and log to build/ci, and its lines are shown when it
# ends.
CI_DIR     := build/ci
CI_STEPS   := function function-revb global_place check-floorplan test-check-floorplan early
CI_PLACED  := check-floorplan test-check-floorplan early
CI_CORES   ?= $(shell nproc)

# On average the function checks of one revision keep about two cores busy
# and the flow about one, so the two revisions' function checks share every
# core, each taking half. The early sign-off takes two.
CI_FUNCTION_CORES ?= $(shell echo $$(( ($(CI_CORES) + 1) / 2 )))
CI_EARLY_CORES    ?= 2

test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@SECONDS=0; \
	$(MAKE) --no-print-directory --output-sync=target -j $(words $(CI_STEPS)) \
	  $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).status); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$SECONDS s"; \
	test $$failed -eq 0

# One step, its wall and processor time, and its log
define ci_step
	{ time $(MAKE) --no-print-directory --output-sync=none ci-$(1) CHECK_STAGE=global_place $(2) \
	    > $(CI_DIR)/$(1).log 2>&1; } 2> $(CI_DIR)/$(1).time; \
	status=$$?; \
	read wall user system < $(CI_DIR)/$(1).time; \
	echo "=== $(1): exit $$status, $$wall s, $$((user + system)) s of processor time"; \
	cat $(CI_DIR)/$(1).log; \
	echo $$status > $@
endef

$(CI_DIR)/function.status $(CI_DIR)/function-revb.status $(CI_DIR)/global_place.status: $(CI_DIR)/%.status:
	@TIMEFORMAT="%0R %0U %0S"; $(call ci_step,$*)

# A check of the placed database counts as failed when global placement
# failed. It is run with -o so that it never remakes the stages, since three
# makes rewriting the same input stamps at once would race.
$(foreach step,$(CI_PLACED),$(CI_DIR)/$(step).status): $(CI_DIR)/%.status: $(CI_DIR)/global_place.status
	@TIMEFORMAT="%0R %0U %0S"; \
	if [ "$$(cat $<)" != 0 ]; then \
	  echo "=== $*: not run, because global_place failed"; \
	  echo 1 > $@; \
	else \
	  $(call ci_step,$*,-o $(BUILD_DIR)/global_place.odb); \
	fi

.PHONY: ci-function ci-function-revb ci-global_place ci-check-floorplan ci-test-check-floorplan ci-early

CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) \
	  --out build/signoff/function -j $(CI_FUNCTION_CORES)
ci-function-revb: revb-bench
	$(SIGNOFF) run signoff/$(REVB_DESIGN).toml --only $(CI_FUNCTION_CHECKS) \
	  --out build/signoff/function-revb -j $(CI_FUNCTION_CORES)
ci-global_place: global_place
ci-check-floorplan: check-floorplan
ci-test-check-floorplan: test-check-floorplan
ci-early: $(BUILD_DIR)/global_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< --out build/signoff/early -j $(CI_EARLY_CORES)
