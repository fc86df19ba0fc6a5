#!/usr/bin/env bash
# ============================================================================
# constants.sh : reset values that revision B's registers never leave
# ============================================================================
# Usage: constants.sh GOLD_DIR GOLD_TOP GATE_DIR GATE_TOP WORK_DIR [TIED_WIRE ...]
#
# EQUIV_CONSTANT_SCOPE=all takes every reset flop as a candidate, not only
# those with a name that revision A does not have. Options for houdini.py
# can be added in EQUIV_CONSTANT_OPTIONS.

set -u -o pipefail

gold_dir=$1
gold_top=$2
gate_dir=$3
gate_top=$4
work=$5
shift 5
tied="$*"
limit=${EQUIV_CONSTANT_TIMEOUT:-5400}

fail() {
  echo "EQUIV CONSTANTS FAIL $1"
  exit 1
}

ordered() {
  ls "$1"/*tsn_pkg.sv
  ls "$1"/*.sv | grep -v tsn_pkg.sv
}

[ -f "$gold_dir/tsn_pkg.sv" ] || fail "no revision A sources in $gold_dir"
ls "$gate_dir"/*tsn_pkg.sv > /dev/null 2>&1 || fail "no revision B sources in $gate_dir"
rm -rf "$work"
mkdir -p "$work/sat"
start=$(date +%s)

# ============================================================================
# Formal views
# ============================================================================
EQUIV_WORK=$work EQUIV_TIE="$tied" EQUIV_CANDIDATES=1 \
  EQUIV_GOLD_TOP=$gold_top EQUIV_GOLD_FILES="$(ordered "$gold_dir" | tr '\n' ' ')" \
  EQUIV_GATE_TOP=$gate_top EQUIV_GATE_FILES="$(ordered "$gate_dir" | tr '\n' ' ')" \
  TMPDIR=/tmp timeout 1200 yosys -c eco/equiv/constants.tcl > "$work/views.log" 2>&1
status=$?
[ $status -eq 0 ] || { grep -E "ERROR" "$work/views.log" | tail -3; fail "yosys exit $status, see $work/views.log"; }
[ -s "$work/gate.json" ] && [ -s "$work/gate.registers.json" ] && [ -s "$work/gold.wires" ] || fail "no formal views in $work"

# ============================================================================
# Base case and induction
# ============================================================================
# shellcheck disable=SC2086
TMPDIR=/tmp timeout "$limit" python3 eco/equiv/houdini.py --registers "$work/gate.registers.json" \
  --view "$work/gate.json" --gold-wires "$work/gold.wires" --work "$work/sat" --output "$work/constants.txt" \
  --scope "${EQUIV_CONSTANT_SCOPE:-own}" --reset-pin core_rst_n --reset-pin fabric_rst_n \
  ${EQUIV_CONSTANT_OPTIONS:-} 2>&1 | tee "$work/houdini.log"
status=$?
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "houdini.py exit $status, see $work/houdini.log"
summary=$(grep -E "^HOUDINI [0-9]+ of [0-9]+ candidate bits proved constant" "$work/houdini.log")
[ -n "$summary" ] || fail "no summary in $work/houdini.log"
echo "CONSTANTS $(( $(date +%s) - start )) s in all"
echo "EQUIV CONSTANTS PASS $(grep -vc '^#' "$work/constants.txt") bits in $work/constants.txt"
