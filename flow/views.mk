# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

VIEW_DIR      = $(BUILD_DIR)/views
VIEW_WORK_DIR = $(BUILD_DIR)/views_work
VIEW_CORNERS  = slow typical fast
VIEW_THREADS ?= 2
VIEW_MODELS   = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES    = $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v \
                $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEW_DIR)/$(DESIGN).func.sdc $(VIEW_DIR)/$(DESIGN).shift.sdc

.PHONY: views test-views-check

# ============================================================================
# Copies of the flow's results
# ============================================================================
# finish writes the netlist and the parasitics beside final.odb. The slow and
# fast SPEF differ from the nominal one only in C_UNIT (x1.12 and x0.88), and
# the typical corner takes the nominal one.
$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.v $@

$(VIEW_DIR)/$(DESIGN)_slow.spef $(VIEW_DIR)/$(DESIGN)_fast.spef: $(VIEW_DIR)/$(DESIGN)_%.spef: $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final_$*.spef $@

$(VIEW_DIR)/$(DESIGN)_typical.spef: $(BUILD_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.spef $@

$(VIEW_DIR)/$(DESIGN).func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Abstract and timing models
# ============================================================================
$(VIEW_DIR)/$(DESIGN).lef: $(BUILD_DIR)/final.odb flow/views.tcl $(SETTINGS)
	@mkdir -p $(@D) $(VIEW_WORK_DIR)
	VIEW_LEF=$@ VIEW_THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -no_init -exit flow/views.tcl > $(VIEW_WORK_DIR)/abstract.log 2>&1 || \
	  { grep -E "ERROR|^FLOW" $(VIEW_WORK_DIR)/abstract.log | tail -20; exit 1; }
	@grep -E "^FLOW" $(VIEW_WORK_DIR)/abstract.log

# One session for each corner, with that corner's kit views and SPEF only
$(VIEW_MODELS): $(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/final.odb $(VIEW_DIR)/$(DESIGN)_%.spef \
                $(SDC_FUNC) flow/views_timing.tcl $(SETTINGS)
	@mkdir -p $(VIEW_WORK_DIR)
	VIEW_SPEF="$* $(VIEW_DIR)/$(DESIGN)_$*.spef" VIEW_MODEL=$@ VIEW_WORK_DIR=$(VIEW_WORK_DIR) \
	  VIEW_THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -no_init -exit flow/views_timing.tcl > $(VIEW_WORK_DIR)/model_$*.log 2>&1 || \
	  { grep -E "ERROR|^FLOW" $(VIEW_WORK_DIR)/model_$*.log | tail -20; exit 1; }
	@grep -E "^FLOW" $(VIEW_WORK_DIR)/model_$*.log

# ============================================================================
# Check
# ============================================================================
define views_check_netlist
python3 flow/views_check.py --design $(DESIGN) --netlist $(1) \
	  --def $(BUILD_DIR)/final.def --lef $(VIEW_DIR)/$(DESIGN).lef \
	  --liberty slow=$(VIEW_DIR)/$(DESIGN)_slow.lib --liberty typical=$(VIEW_DIR)/$(DESIGN)_typical.lib \
	  --liberty fast=$(2)
endef
views_check = $(call views_check_netlist,$(VIEW_DIR)/$(DESIGN).v,$(1))

views: $(VIEW_FILES)
	@set -o pipefail; \
	  $(call views_check,$(VIEW_DIR)/$(DESIGN)_fast.lib) | tee $(VIEW_WORK_DIR)/views_check.log
	@du -h $(VIEW_FILES)

# The check must reject a fast model written in a session that holds the
# slow corner too, which is the mistake that hides hold misses at the top,
# and a constant output that is fed from logic (the case does not apply,
# and says so, to a netlist with no output behind a tie cell).
VIEW_BAD_FAST = $(VIEW_WORK_DIR)/$(DESIGN)_fast_with_slow.lib
VIEW_UNTIED   = $(VIEW_WORK_DIR)/$(DESIGN)_untied.v

test-views-check: $(VIEW_FILES)
	VIEW_SPEF="slow $(VIEW_DIR)/$(DESIGN)_slow.spef fast $(VIEW_DIR)/$(DESIGN)_fast.spef" \
	  VIEW_MODEL=$(VIEW_BAD_FAST) VIEW_WORK_DIR=$(VIEW_WORK_DIR) VIEW_THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -no_init -exit flow/views_timing.tcl > $(VIEW_WORK_DIR)/model_fast_with_slow.log 2>&1 || \
	  { grep -E "ERROR|^FLOW" $(VIEW_WORK_DIR)/model_fast_with_slow.log | tail -20; exit 1; }
	@$(call views_check,$(VIEW_BAD_FAST)) > $(VIEW_WORK_DIR)/views_check_fast_with_slow.log; \
	  status=$$?; \
	  grep -E "^FAIL order: clock to output" $(VIEW_WORK_DIR)/views_check_fast_with_slow.log || \
	    { echo "FAIL the fast model with the slow corner loaded was not reported"; exit 1; }; \
	  if [ $$status -eq 0 ]; then echo "FAIL views_check passed $(VIEW_BAD_FAST)"; exit 1; fi; \
	  echo "PASS views_check rejects a fast model written with the slow corner loaded"
	@python3 tests/cases/views_untied_port.py --netlist $(VIEW_DIR)/$(DESIGN).v --output $(VIEW_UNTIED) \
	  > $(VIEW_WORK_DIR)/views_untied_port.log; \
	  status=$$?; cat $(VIEW_WORK_DIR)/views_untied_port.log; \
	  if [ $$status -eq 2 ]; then exit 0; fi; \
	  if [ $$status -ne 0 ]; then echo "FAIL the untied netlist was not written"; exit 1; fi; \
	  port=$$(sed -n 's/^UNTIED \(\S*\) .*/\1/p' $(VIEW_WORK_DIR)/views_untied_port.log); \
	  $(call views_check_netlist,$(VIEW_UNTIED),$(VIEW_DIR)/$(DESIGN)_fast.lib) > $(VIEW_WORK_DIR)/views_check_untied.log; \
	  status=$$?; \
	  grep -F "no arcs on $$port" $(VIEW_WORK_DIR)/views_check_untied.log || \
	    { echo "FAIL the untied output $$port was not reported"; exit 1; }; \
	  if [ $$status -eq 0 ]; then echo "FAIL views_check passed $(VIEW_UNTIED)"; exit 1; fi; \
	  echo "PASS views_check rejects an output whose port buffer is fed from logic in place of its tie cell"
