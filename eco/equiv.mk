# ============================================================================
# equiv.mk : revision B against revision A with cut-through off
# ============================================================================

EQUIV_DIR      ?= build/equiv
EQUIV_THREADS  ?= 4
EQUIV_REVB_RTL ?= $(REVB_DIR)/rtl
EQUIV_REVB_TOP ?= $(REVB_TOP)
VERILATOR      ?= verilator

EQUIV_BENCH    := eco/equiv/tsn_bridge_pair.sv model/bridge_model_pkg.sv tb/tsn_bridge_tb.sv

.PHONY: equiv-sim test-equiv-sim

# ============================================================================
# Side-by-side simulation
# ============================================================================
# Each copy gets its own prefix on every module, and revision A's top becomes
# tsn_bridge_reva, so that the pair module can take the bench's design name.
# EQUIV_REVB_RTL=rtl EQUIV_REVB_TOP= compares revision A with itself.

EQUIV_SOURCES := $(wildcard rtl/*.sv) $(wildcard $(EQUIV_REVB_RTL)/*.sv) $(EQUIV_BENCH) \
                 tb/tsn_bridge_tests.svh eco/equiv/rename_copy.sh eco/equiv/build_pair.sh

# The stamps hold the checksums of both sources and the name of revision B's
# folder, so that a change of EQUIV_REVB_RTL rebuilds the bench.
$(EQUIV_DIR)/pair.inputs $(EQUIV_DIR)/broken.inputs: FORCE $(EQUIV_REVB_TOP)
	@mkdir -p $(EQUIV_DIR)
	$(call stamp,$(EQUIV_SOURCES) $(wildcard $(EQUIV_REVB_RTL)/*.sv),$(EQUIV_REVB_RTL))

$(EQUIV_DIR)/pair/obj/bench: $(EQUIV_DIR)/pair.inputs
	@mkdir -p $(EQUIV_DIR)/pair
	@eco/equiv/rename_copy.sh rtl $(EQUIV_DIR)/pair/reva reva_ tsn_bridge_reva
	@eco/equiv/rename_copy.sh $(EQUIV_REVB_RTL) $(EQUIV_DIR)/pair/revb revb_ tsn_bridge_revb
	@EQUIV_THREADS=$(EQUIV_THREADS) VERILATOR=$(VERILATOR) eco/equiv/build_pair.sh $(EQUIV_DIR)/pair

equiv-sim: $(EQUIV_DIR)/pair/obj/bench
	@eco/equiv/pair_runs.sh $< $(EQUIV_DIR)/pair/runs

# Revision B with bit 0 of the preemptable data inverted on its way to the
# transmit register. The workload must show it on a tx<p>_tdata pin.
EQUIV_BROKEN_FROM := tx_tdata <= send_express ? express_data : preemptable_data;
EQUIV_BROKEN_TO   := tx_tdata <= send_express ? express_data : {preemptable_data[31:1], ~preemptable_data[0]};

$(EQUIV_DIR)/broken/obj/bench: $(EQUIV_DIR)/broken.inputs
	@mkdir -p $(EQUIV_DIR)/broken
	@eco/equiv/rename_copy.sh rtl $(EQUIV_DIR)/broken/reva reva_ tsn_bridge_reva
	@eco/equiv/rename_copy.sh $(EQUIV_REVB_RTL) $(EQUIV_DIR)/broken/revb revb_ tsn_bridge_revb
	@sed -i 's/$(EQUIV_BROKEN_FROM)/$(EQUIV_BROKEN_TO)/' $(EQUIV_DIR)/broken/revb/revb_transmit_mux.sv
	@grep -qF '$(EQUIV_BROKEN_TO)' $(EQUIV_DIR)/broken/revb/revb_transmit_mux.sv || \
	  { echo "FAIL the transmit data line was not found in revb_transmit_mux.sv"; exit 1; }
	@EQUIV_THREADS=$(EQUIV_THREADS) VERILATOR=$(VERILATOR) eco/equiv/build_pair.sh $(EQUIV_DIR)/broken

test-equiv-sim: $(EQUIV_DIR)/broken/obj/bench
	@eco/equiv/pair_runs.sh $< $(EQUIV_DIR)/broken/runs +test=workload > $(EQUIV_DIR)/broken/runs.log 2>&1; \
	  status=$$?; cat $(EQUIV_DIR)/broken/runs.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL equiv-sim passed revision B with a changed data bit"; exit 1; fi; \
	  grep -Eq "^EQUIV [0-9]+ ns core_clk cycle [0-9]+ tx[0-5]_tdata " $(EQUIV_DIR)/broken/runs.log || \
	    { echo "FAIL no tx<p>_tdata difference was reported"; exit 1; }; \
	  echo "PASS equiv-sim rejects revision B with bit 0 of the preemptable data inverted"

# ============================================================================
# Registers of revision B that keep their reset value
# ============================================================================
# Revision B is read with its cut-through enable held at 0. For revision A
# against itself: EQUIV_REVB_RTL=rtl EQUIV_REVB_NAME=tsn_bridge EQUIV_TIE=
EQUIV_REVB_NAME ?= tsn_bridge_revb
EQUIV_TIE       ?= u_registers.cut_through
EQUIV_SEQ       ?= 2
EQUIV_INDUCT    ?= 0
EQUIV_CANDIDATES ?= 0

EQUIV_CONSTANTS_DIR := $(EQUIV_DIR)/constants
EQUIV_CONSTANT_SOURCES := $(wildcard rtl/*.sv) eco/equiv/formal_view.tcl eco/equiv/formal_clock_gate.v \
                          eco/equiv/constants.tcl eco/equiv/constants.sh eco/equiv/houdini.py flow/settings.tcl

.PHONY: equiv-constants test-equiv-constants

$(EQUIV_DIR)/constants.inputs: FORCE $(EQUIV_REVB_TOP)
	@mkdir -p $(EQUIV_DIR)
	$(call stamp,$(EQUIV_CONSTANT_SOURCES) $(wildcard $(EQUIV_REVB_RTL)/*.sv),$(EQUIV_REVB_RTL) $(EQUIV_REVB_NAME) $(EQUIV_TIE))

$(EQUIV_CONSTANTS_DIR)/constants.txt: $(EQUIV_DIR)/constants.inputs
	@eco/equiv/constants.sh rtl tsn_bridge $(EQUIV_REVB_RTL) $(EQUIV_REVB_NAME) $(EQUIV_CONSTANTS_DIR) $(EQUIV_TIE)

equiv-constants: $(EQUIV_CONSTANTS_DIR)/constants.txt

# Two registers of port 0 against a filter seeded wrong: the ingress count
# of issued words, which moves, added as a candidate and required, and the
# cut-through flag tried at 1. The first must fall to the step, the second
# to the base case, and the required one must fail the run.
EQUIV_MOVING   := gen_port[0].u_ingress.issue_total
EQUIV_INVERTED := gen_port[0].u_egress.cut_active

test-equiv-constants: $(EQUIV_REVB_TOP)
	@EQUIV_CONSTANT_OPTIONS="--only $(EQUIV_INVERTED) --extra $(EQUIV_MOVING) --require $(EQUIV_MOVING) \
	  --invert $(EQUIV_INVERTED)" \
	  eco/equiv/constants.sh rtl tsn_bridge $(EQUIV_REVB_RTL) $(EQUIV_REVB_NAME) $(EQUIV_DIR)/constants_broken \
	  $(EQUIV_TIE) > $(EQUIV_DIR)/constants_broken.log 2>&1; \
	  status=$$?; cat $(EQUIV_DIR)/constants_broken.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL equiv-constants passed a required register that moves"; exit 1; fi; \
	  grep -qF "EQUIV CONSTANTS FAIL required constants not proved: $(EQUIV_MOVING)[" $(EQUIV_DIR)/constants_broken.log || \
	    { echo "FAIL the moving register was not reported as unproved"; exit 1; }; \
	  grep -qF "step $(EQUIV_MOVING)[" $(EQUIV_DIR)/constants_broken/sat/dropped.txt || \
	    { echo "FAIL the step did not drop $(EQUIV_MOVING)"; exit 1; }; \
	  grep -qxF "base $(EQUIV_INVERTED) 1" $(EQUIV_DIR)/constants_broken/sat/dropped.txt || \
	    { echo "FAIL the base case did not drop $(EQUIV_INVERTED) at 1"; exit 1; }; \
	  ! grep -qF "$(EQUIV_MOVING)" $(EQUIV_DIR)/constants_broken/constants.txt || \
	    { echo "FAIL $(EQUIV_MOVING) is among the constants"; exit 1; }; \
	  echo "PASS equiv-constants drops a moving register and a wrong reset value, and fails when one is required"

# ============================================================================
# Proof by register correspondence
# ============================================================================
# Revision B's view has the proved constants tied. EQUIV_USE_CONSTANTS=0
# proves it without them.
EQUIV_USE_CONSTANTS ?= 1
EQUIV_CONSTANTS_FILE = $(if $(filter 1,$(EQUIV_USE_CONSTANTS)),$(EQUIV_CONSTANTS_DIR)/constants.txt)

.PHONY: equiv-proof test-equiv-proof

equiv-proof: $(EQUIV_REVB_TOP) $(EQUIV_CONSTANTS_FILE)
	@EQUIV_SEQ=$(EQUIV_SEQ) EQUIV_INDUCT=$(EQUIV_INDUCT) EQUIV_CANDIDATES=$(EQUIV_CANDIDATES) \
	  EQUIV_CONSTANTS=$(EQUIV_CONSTANTS_FILE) \
	  eco/equiv/prove.sh rtl tsn_bridge $(EQUIV_REVB_RTL) $(EQUIV_REVB_NAME) $(EQUIV_DIR)/proof $(EQUIV_TIE)

# The same inverted data bit as test-equiv-sim, in a copy of revision B,
# with the constants proved on that copy. The transmit data pins must be
# among the undecided signals.
test-equiv-proof: $(EQUIV_REVB_TOP)
	@rm -rf $(EQUIV_DIR)/proof_broken_rtl
	@mkdir -p $(EQUIV_DIR)/proof_broken_rtl
	@cp $(EQUIV_REVB_RTL)/*.sv $(EQUIV_DIR)/proof_broken_rtl/
	@sed -i 's/$(EQUIV_BROKEN_FROM)/$(EQUIV_BROKEN_TO)/' $(EQUIV_DIR)/proof_broken_rtl/transmit_mux.sv
	@grep -qF '$(EQUIV_BROKEN_TO)' $(EQUIV_DIR)/proof_broken_rtl/transmit_mux.sv || \
	  { echo "FAIL the transmit data line was not found in transmit_mux.sv"; exit 1; }
	@$(if $(EQUIV_CONSTANTS_FILE),eco/equiv/constants.sh rtl tsn_bridge $(EQUIV_DIR)/proof_broken_rtl $(EQUIV_REVB_NAME) \
	  $(EQUIV_DIR)/constants_of_broken $(EQUIV_TIE),true)
	@EQUIV_SEQ=$(EQUIV_SEQ) EQUIV_INDUCT=$(EQUIV_INDUCT) EQUIV_CANDIDATES=$(EQUIV_CANDIDATES) \
	  EQUIV_CONSTANTS=$(if $(EQUIV_CONSTANTS_FILE),$(EQUIV_DIR)/constants_of_broken/constants.txt) \
	  eco/equiv/prove.sh rtl tsn_bridge $(EQUIV_DIR)/proof_broken_rtl $(EQUIV_REVB_NAME) $(EQUIV_DIR)/proof_broken \
	  $(EQUIV_TIE) > $(EQUIV_DIR)/proof_broken.log 2>&1; \
	  status=$$?; cat $(EQUIV_DIR)/proof_broken.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL equiv-proof passed revision B with a changed data bit"; exit 1; fi; \
	  grep -Eq "^EQUIV PROOF FAIL [0-9]+ of [0-9]+ undecided" $(EQUIV_DIR)/proof_broken.log || \
	    { echo "FAIL the proof did not finish"; exit 1; }; \
	  grep -Eq "^ +[0-9]+ +.tx0_tdata$$" $(EQUIV_DIR)/proof_broken/unproven.txt || \
	    { echo "FAIL tx0_tdata is not among the undecided signals"; exit 1; }; \
	  echo "PASS equiv-proof rejects revision B with bit 0 of the preemptable data inverted"

# ============================================================================
# Changed units
# ============================================================================
# Each module that the patch replaces, against its revision A original
EQUIV_UNITS := $(filter-out tsn_bridge tsn_pkg,$(basename $(REVB_CHANGED)))

.PHONY: equiv-units test-equiv-units

equiv-units: $(EQUIV_REVB_TOP)
	@EQUIV_THREADS=$(EQUIV_THREADS) eco/equiv/prove_units.sh $(EQUIV_REVB_RTL) $(EQUIV_DIR)/unit $(EQUIV_UNITS)

# The changed transmit_mux of test-equiv-proof must fail on its own
test-equiv-units: $(EQUIV_REVB_TOP)
	@rm -rf $(EQUIV_DIR)/unit_broken_rtl
	@mkdir -p $(EQUIV_DIR)/unit_broken_rtl
	@cp $(EQUIV_REVB_RTL)/*.sv $(EQUIV_DIR)/unit_broken_rtl/
	@sed -i 's/$(EQUIV_BROKEN_FROM)/$(EQUIV_BROKEN_TO)/' $(EQUIV_DIR)/unit_broken_rtl/transmit_mux.sv
	@grep -qF '$(EQUIV_BROKEN_TO)' $(EQUIV_DIR)/unit_broken_rtl/transmit_mux.sv || \
	  { echo "FAIL the transmit data line was not found in transmit_mux.sv"; exit 1; }
	@eco/equiv/prove_units.sh $(EQUIV_DIR)/unit_broken_rtl $(EQUIV_DIR)/unit_broken transmit_mux \
	  > $(EQUIV_DIR)/unit_broken.log 2>&1; \
	  status=$$?; cat $(EQUIV_DIR)/unit_broken.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL equiv-units passed a transmit_mux with a changed data bit"; exit 1; fi; \
	  grep -Eq "^transmit_mux +[0-9]+ +[0-9]+ +[0-9]+ +[1-9][0-9]* .*FAIL$$" $(EQUIV_DIR)/unit_broken.log || \
	    { echo "FAIL transmit_mux was not left with undecided signals"; exit 1; }; \
	  grep -q "tx_tdata" $(EQUIV_DIR)/unit_broken/transmit_mux/induct.status || \
	    { echo "FAIL tx_tdata is not among the undecided signals"; exit 1; }; \
	  echo "PASS equiv-units rejects transmit_mux with bit 0 of the preemptable data inverted"
