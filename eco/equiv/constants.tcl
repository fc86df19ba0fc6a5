# ============================================================================
# constants.tcl : formal views for the constant proof of revision B
# ============================================================================

yosys -import
source flow/settings.tcl
source eco/equiv/formal_view.tcl

set work $::env(EQUIV_WORK)
set ::env(EQUIV_CANDIDATES) 1

# Revision A only for its wire names
formal_view $::env(EQUIV_GOLD_TOP) $::env(EQUIV_GOLD_FILES) gold {}
formal_view $::env(EQUIV_GATE_TOP) $::env(EQUIV_GATE_FILES) gate $::env(EQUIV_TIE)

design -reset
design -copy-from gate -as $::env(EQUIV_GATE_TOP) $::env(EQUIV_GATE_TOP)
hierarchy -top $::env(EQUIV_GATE_TOP)
write_json $work/gate.json
