# ============================================================================
# checks.mk : scan shift, four-state reset and gate engine unit bench
# ============================================================================
# make -f Makefile -f scripts/checks.mk scan-shift

BUILD_DIR     ?= build/tsn_bridge
NETLIST       ?= $(BUILD_DIR)/final.v
SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v
CHECK_DIR     ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 2
OPENROAD      ?= openroad
SDC_FUNC      ?= constraints/tsn_bridge.func.sdc

export BUILD_DIR SDC_FUNC CHECK_THREADS

comma := ,

.PHONY: netlist scan-shift test-scan-shift reset-four-state test-reset-four-state gate-engine-unit test-gate-engine-unit

# ============================================================================
# Netlist of a database
# ============================================================================
# make ... netlist ODB=build/tsn_bridge/place.odb NETLIST=build/tsn_bridge/place.v
netlist:
	@test -n "$(ODB)" || { echo "FAIL give ODB, the database to write"; exit 1; }
	@mkdir -p $(dir $(NETLIST))
	ODB=$(ODB) NETLIST=$(NETLIST) $(OPENROAD) -no_init -exit scripts/write_netlist.tcl \
	  > $(NETLIST).log 2>&1 || { tail -5 $(NETLIST).log; exit 1; }
	@grep "^NETLIST" $(NETLIST).log

# ============================================================================
# Scan shift
# ============================================================================
scan-shift:
	@scripts/scan_shift.sh $(NETLIST) $(CHECK_DIR)/scan_shift

# Each case must fail, and for its own reason: a lost stitch in the middle of
# chain 3 is found by the trace and the shift, a clock gate closed in test
# mode only by the shift, and a clock tree leaf made a buffer by the trace
# and by the bits that differ in the shift. The swapped clock plan runs the
# trace alone.
define scan_case
	@scripts/scan_shift.sh $(CHECK_DIR)/cases/$(1).v $(CHECK_DIR)/cases/$(1) > $(CHECK_DIR)/cases/$(1).log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/cases/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "FAIL scan-shift passed tests/cases/$(1).py"; exit 1; fi; \
	  grep -Eq "$(2)" $(CHECK_DIR)/cases/$(1).log || { echo "FAIL no line matches $(2)"; exit 1; }; \
	  grep -Eq "$(3)" $(CHECK_DIR)/cases/$(1).log || { echo "FAIL no line matches $(3)"; exit 1; }; \
	  echo "PASS scan-shift rejects tests/cases/$(1).py"
endef

test-scan-shift:
	@mkdir -p $(CHECK_DIR)/cases
	@python3 tests/cases/scan_open_chain.py --netlist $(NETLIST) --chain 3 \
	  --output $(CHECK_DIR)/cases/scan_open_chain.v || { echo "FAIL case not made"; exit 1; }
	$(call scan_case,scan_open_chain,^3 +[0-9]+ .*open after,^3 +[0-9]+ +-1 +[1-9][0-9]* +fault +FAIL$$)
	@python3 tests/cases/scan_gate_off.py --netlist $(NETLIST) \
	  --output $(CHECK_DIR)/cases/scan_gate_off.v || { echo "FAIL case not made"; exit 1; }
	$(call scan_case,scan_gate_off,^TRACE PASS,^[0-7] +[0-9]+ +-1 +[1-9][0-9]* +ok +FAIL$$)
	@python3 tests/cases/scan_clock_inverted.py --netlist $(NETLIST) \
	  --output $(CHECK_DIR)/cases/scan_clock_inverted.v || { echo "FAIL case not made"; exit 1; }
	$(call scan_case,scan_clock_inverted,^[0-6] +[0-9]+ +core_clk$(comma)~core_clk .*mixes clocks,^[0-6] +[0-9]+ +-?[0-9]+ +[1-9][0-9]* +fault +FAIL$$)
	@python3 scripts/scan_trace.py --netlist $(NETLIST) --clocks fabric_clk $(foreach chain,1 2 3 4 5 6 7,core_clk) \
	  --arguments $(CHECK_DIR)/cases/scan_swapped_clocks.args > $(CHECK_DIR)/cases/scan_swapped_clocks.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/cases/scan_swapped_clocks.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL scan trace passed a swapped clock plan"; exit 1; fi; \
	  grep -Eq "^0 +[0-9]+ +core_clk .*planned on fabric_clk$$" $(CHECK_DIR)/cases/scan_swapped_clocks.log && \
	  grep -Eq "^7 +[0-9]+ +fabric_clk .*planned on core_clk$$" $(CHECK_DIR)/cases/scan_swapped_clocks.log && \
	  grep -q "^TRACE FAIL 2 errors" $(CHECK_DIR)/cases/scan_swapped_clocks.log || \
	    { echo "FAIL chains 0 and 7 were not reported off their planned clocks"; exit 1; }; \
	  echo "PASS scan trace rejects a swapped clock plan"

# ============================================================================
# Four-state reset
# ============================================================================
reset-four-state:
	@scripts/reset_four_state.sh $(SYNTH_NETLIST) $(CHECK_DIR)/reset_four_state

# The check must fail on irq once its register has lost its reset.
test-reset-four-state:
	@mkdir -p $(CHECK_DIR)/cases
	@python3 tests/cases/reset_lost_irq.py --netlist $(SYNTH_NETLIST) \
	  --output $(CHECK_DIR)/cases/reset_lost_irq.v || { echo "FAIL case not made"; exit 1; }
	@scripts/reset_four_state.sh $(CHECK_DIR)/cases/reset_lost_irq.v $(CHECK_DIR)/cases/reset_lost_irq \
	  > $(CHECK_DIR)/cases/reset_lost_irq.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/cases/reset_lost_irq.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL reset-four-state passed an unreset irq"; exit 1; fi; \
	  grep -Eq "^irq +x .*FAIL$$" $(CHECK_DIR)/cases/reset_lost_irq.log || \
	    { echo "FAIL irq was not reported unknown"; exit 1; }; \
	  echo "PASS reset-four-state rejects tests/cases/reset_lost_irq.py"

# ============================================================================
# Gate engine unit bench
# ============================================================================
gate-engine-unit:
	@scripts/gate_engine_unit.sh rtl $(CHECK_DIR)/gate_engine_unit

# The bench must fail on an engine whose close scout takes a read on the
# near flag of the entry before, which records closes more than 8,192 ns
# ahead and reads them as passed.
test-gate-engine-unit:
	@rm -rf $(CHECK_DIR)/cases/gate_engine_far_take && mkdir -p $(CHECK_DIR)/cases/gate_engine_far_take/rtl
	@cp rtl/*.sv $(CHECK_DIR)/cases/gate_engine_far_take/rtl/
	@sed -i 's/^\(  assign scout_take *= scout_return & ~scout_reload & ~scout_off\) & scout_near;$$/\1;/' \
	  $(CHECK_DIR)/cases/gate_engine_far_take/rtl/gate_engine.sv
	@! cmp -s rtl/gate_engine.sv $(CHECK_DIR)/cases/gate_engine_far_take/rtl/gate_engine.sv || \
	  { echo "FAIL case not made: the take of the scout was not found"; exit 1; }
	@scripts/gate_engine_unit.sh $(CHECK_DIR)/cases/gate_engine_far_take/rtl $(CHECK_DIR)/cases/gate_engine_far_take/run 0 \
	  > $(CHECK_DIR)/cases/gate_engine_far_take.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/cases/gate_engine_far_take.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL gate-engine-unit passed a scout that takes far reads"; exit 1; fi; \
	  grep -Eq "^FAIL +\+min=200 \+max=3000" $(CHECK_DIR)/cases/gate_engine_far_take.log || \
	    { echo "FAIL the run of 200 to 3,000 ns entries did not fail"; exit 1; }; \
	  echo "PASS gate-engine-unit rejects a scout that takes far reads"
