# ============================================================================
# revb.mk : revision B RTL from the eco patch, lint and synthesis
# ============================================================================
# Revision A's rtl/ and flow/ stay frozen. Revision B is built in its own
# folder from a copy of rtl/ with eco/revb.patch applied to it, and its top
# renamed to tsn_bridge_revb.

REVB_DESIGN    := tsn_bridge_revb
REVB_DIR       ?= build/$(REVB_DESIGN)
REVB_PATCH     := eco/revb.patch
REVB_CHANGED   := $(sort $(patsubst b/%,%,$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(REVB_PATCH))))
REVB_SOURCES   := $(sort $(wildcard rtl/*.sv)) $(REVB_PATCH)
REVB_NAMES     := $(patsubst tsn_bridge.sv,$(REVB_DESIGN).sv,$(sort $(notdir $(wildcard rtl/*.sv)) $(REVB_CHANGED)))
REVB_RTL_FILES := $(REVB_DIR)/rtl/tsn_pkg.sv $(addprefix $(REVB_DIR)/rtl/,$(filter-out tsn_pkg.sv,$(REVB_NAMES)))
REVB_TOP       := $(REVB_DIR)/rtl/$(REVB_DESIGN).sv
VERILATOR      ?= verilator

.PHONY: revb-rtl revb-lint revb-synth revb-clean

revb-rtl:   $(REVB_TOP)
revb-synth: $(REVB_DIR)/synth.v

# ============================================================================
# Patched RTL
# ============================================================================
$(REVB_DIR)/rtl.inputs: FORCE
	@mkdir -p $(REVB_DIR)
	$(call stamp,$(REVB_SOURCES) eco/revb.mk)

# The rename must match the one top module line, or the copy is refused
$(REVB_TOP): $(REVB_DIR)/rtl.inputs
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)/rtl
	cp rtl/*.sv $(REVB_DIR)/rtl/
	patch --fuzz=0 --no-backup-if-mismatch --batch -s -p1 -d $(REVB_DIR)/rtl < $(REVB_PATCH)
	sed 's/^module tsn_bridge #/module $(REVB_DESIGN) #/' $(REVB_DIR)/rtl/tsn_bridge.sv > $@
	rm $(REVB_DIR)/rtl/tsn_bridge.sv
	test "$$(grep -c '^module $(REVB_DESIGN) #' $@)" = 1
	test "$$(ls $(REVB_DIR)/rtl/*.sv | wc -l)" = "$(words $(REVB_RTL_FILES))"

# Verilator's default lint. A warning fails only in a file that the patch
# replaces or adds, because the frozen files of revision A keep theirs.
REVB_PATCHED := $(addprefix $(REVB_DIR)/rtl/,$(patsubst tsn_bridge.sv,$(REVB_DESIGN).sv,$(REVB_CHANGED)))
REVB_MODELS   = tb/models/*.v \
                $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,$(SRAM_DIR)/verilog/$(sram).v) \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# The synthesis front end is stricter on declaration order, so it reads the
# sources too, with the kit's cells and macros as black boxes.
REVB_LIBERTY  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

revb-lint: $(REVB_TOP)
	@TMPDIR=/tmp $(YOSYS) -p "$(foreach lib,$(REVB_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang --top $(REVB_DESIGN) -G CBS_PER_PORT=1 $(REVB_RTL_FILES)" > $(REVB_DIR)/elaborate.log 2>&1 || \
	  { grep -E "error|Build failed" $(REVB_DIR)/elaborate.log | head -20; echo "FAIL revb-lint: elaboration"; exit 1; }
	@grep -E "^Build succeeded: 0 errors, 0 warnings" $(REVB_DIR)/elaborate.log > /dev/null || \
	  { grep -E "warning|Build" $(REVB_DIR)/elaborate.log | head -20; echo "FAIL revb-lint: elaboration warnings"; exit 1; }
	@$(VERILATOR) --lint-only -Wno-fatal --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module $(REVB_DESIGN) \
	  $(REVB_RTL_FILES) $(REVB_MODELS) > $(REVB_DIR)/lint.log 2>&1; \
	  status=$$?; \
	  grep -E "^%(Warning|Error)" $(REVB_DIR)/lint.log | grep -v -F -f <(printf "%s\n" $(REVB_PATCHED)) | sed 's/^/NOTE frozen file: /'; \
	  found=$$(grep -E "^%(Warning|Error)" $(REVB_DIR)/lint.log | grep -c -F -f <(printf "%s\n" $(REVB_PATCHED))); \
	  grep -E "^%(Warning|Error)" $(REVB_DIR)/lint.log | grep -F -f <(printf "%s\n" $(REVB_PATCHED)); \
	  if [ $$status -ne 0 ] || [ $$found -ne 0 ]; then echo "FAIL revb-lint: exit $$status, $$found in patched files"; exit 1; fi; \
	  echo "PASS revb-lint: elaborated, and no warning in the $(words $(REVB_PATCHED)) patched files"

# ============================================================================
# Synthesis
# ============================================================================
# flow/settings.tcl names revision A's top, so the synthesis scripts are
# copied with that one line changed. The copy is refused if the line moved.
# The copy follows its sources' content, as every stage does, so that a
# checkout laid down afresh with new dates does not synthesize again.
$(REVB_DIR)/synth_scripts.inputs: FORCE
	@mkdir -p $(REVB_DIR)
	$(call stamp,flow/synth.tcl flow/settings.tcl flow/abc_area.script eco/revb.mk)

$(REVB_DIR)/flow/synth.tcl: $(REVB_DIR)/synth_scripts.inputs
	mkdir -p $(REVB_DIR)/flow
	sed 's/^set design          tsn_bridge$$/set design          $(REVB_DESIGN)/' flow/settings.tcl \
	  > $(REVB_DIR)/flow/settings.tcl
	test "$$(grep -c '^set design  *$(REVB_DESIGN)$$' $(REVB_DIR)/flow/settings.tcl)" = 1
	cp flow/abc_area.script $(REVB_DIR)/flow/
	cp flow/synth.tcl $@

$(REVB_DIR)/synth.v: $(REVB_TOP) $(REVB_DIR)/flow/synth.tcl
	BUILD_DIR=$(REVB_DIR) RTL_FILES="$(REVB_RTL_FILES)" TMPDIR=/tmp \
	  $(YOSYS) -c $(REVB_DIR)/flow/synth.tcl > $(REVB_DIR)/synth.log 2>&1 || { tail -20 $(REVB_DIR)/synth.log; exit 1; }
	@tail -n +2 $(REVB_DIR)/reports/synth_units.txt | awk '{ cells += $$3 } END { print "FLOW cells in units", cells }'

revb-clean:
	rm -rf $(REVB_DIR)

# ============================================================================
# Layout stages
# ============================================================================
# make DESIGN=tsn_bridge_revb STAGE runs the stages on this netlist with the
# same scripts, so revision B keeps revision A's outline, pins, macros and
# grid. Only flow/tsn_bridge_revb.tcl is added to the settings.
ifeq ($(DESIGN),$(REVB_DESIGN))
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(REVB_DIR)))
$(error BUILD_DIR and REVB_DIR must be the same folder for $(REVB_DESIGN))
endif
RTL_FILES := $(REVB_RTL_FILES)
SETTINGS  += flow/$(REVB_DESIGN).tcl
REVB_STAGES := floorplan scan pdn global_place place cts cts_repair global_route detail_route eco finish

$(foreach stage,$(REVB_STAGES),$(BUILD_DIR)/$(stage).inputs): $(SDC_FUNC)
$(BUILD_DIR)/finish.inputs: $(SDC_SHIFT)
endif

# Each mode's constraints are revision A's with the file name in the banner
# changed, since the SDC names no module.
constraints/$(REVB_DESIGN).%.sdc: constraints/tsn_bridge.%.sdc
	sed 's/^# tsn_bridge\.$*\.sdc /# $(REVB_DESIGN).$*.sdc /' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1
