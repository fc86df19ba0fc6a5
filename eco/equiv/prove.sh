#!/usr/bin/env bash
# ============================================================================
# prove.sh : equivalence proof of revision B against revision A
# ============================================================================
# Usage: prove.sh GOLD_DIR GOLD_TOP GATE_DIR GATE_TOP WORK_DIR [TIED_WIRE ...]
#
# EQUIV_SEQ is the depth of equiv_simple in time frames, EQUIV_INDUCT that of
# equiv_induct over what equiv_simple leaves (0 skips it), and
# EQUIV_CANDIDATES=1 adds candidate constants. EQUIV_CONSTANTS names a file
# of proved constants of revision B, which are tied in its view. Only a run
# in which every matched signal is proved passes.

set -u -o pipefail

gold_dir=$1
gold_top=$2
gate_dir=$3
gate_top=$4
work=$5
shift 5
tied="$*"
limit=${EQUIV_PROOF_TIMEOUT:-2400}
seq_depth=${EQUIV_SEQ:-2}
induct=${EQUIV_INDUCT:-0}
candidates=${EQUIV_CANDIDATES:-0}
constants=${EQUIV_CONSTANTS:-}

fail() {
  echo "EQUIV PROOF FAIL $1"
  exit 1
}

ordered() {
  ls "$1"/*tsn_pkg.sv
  ls "$1"/*.sv | grep -v tsn_pkg.sv
}

[ -f "$gold_dir/tsn_pkg.sv" ] || fail "no revision A sources in $gold_dir"
ls "$gate_dir"/*tsn_pkg.sv > /dev/null 2>&1 || fail "no revision B sources in $gate_dir"
constant_bits=0
if [ -n "$constants" ]; then
  [ -f "$constants" ] || fail "no constants file $constants"
  constant_bits=$(grep -vc '^#' "$constants")
fi
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Passes
# ============================================================================
# A second pass runs without the candidate constants that the first could
# not prove, since each was assumed while the others were proved.
prove_pass() {
  local pass=$1
  local exclude=$2
  local start status
  mkdir -p "$work/$pass"
  start=$(date +%s)
  EQUIV_WORK=$work/$pass EQUIV_SEQ=$seq_depth EQUIV_INDUCT=$induct EQUIV_TIE="$tied" EQUIV_EXCLUDE=$exclude \
    EQUIV_CANDIDATES=$candidates EQUIV_CONSTANTS=$constants \
    EQUIV_GOLD_TOP=$gold_top EQUIV_GOLD_FILES="$(ordered "$gold_dir" | tr '\n' ' ')" \
    EQUIV_GATE_TOP=$gate_top EQUIV_GATE_FILES="$(ordered "$gate_dir" | tr '\n' ' ')" \
    TMPDIR=/tmp timeout "$limit" yosys -c eco/equiv/prove.tcl > "$work/$pass/prove.log" 2>&1
  status=$?
  echo "$(( $(date +%s) - start ))" > "$work/$pass/seconds"
  [ $status -eq 124 ] && fail "$pass: time-out after $limit s, see $work/$pass/prove.log"
  [ $status -eq 0 ] || { grep -E "ERROR" "$work/$pass/prove.log" | tail -3; fail "$pass: yosys exit $status, see $work/$pass/prove.log"; }
  last=$work/$pass/simple.status
  [ "$induct" -gt 0 ] && last=$work/$pass/induct.status
  [ -s "$last" ] || fail "$pass: no status in $last"
  grep -E "^ *Unproven \\\$equiv" "$last" | awk '{print $4}' | sed -E 's/^\\//; s/_gold$//' | sort -u > "$work/$pass/unproven_names.txt"
  grep -h "^CANDIDATES" "$work/$pass/prove.log"
  if [ -n "$constants" ]; then
    grep -Eq "^CONSTANTS $constant_bits bits of $gate_top tied" "$work/$pass/prove.log" ||
      fail "$pass: the $constant_bits constants were not all tied, see $work/$pass/prove.log"
  fi
}

prove_pass pass1 ""
last_pass=pass1
touch "$work/pass1/candidates.txt"
awk '{print $1}' "$work/pass1/candidates.txt" | sort -u > "$work/candidate_names.txt"
comm -12 "$work/candidate_names.txt" "$work/pass1/unproven_names.txt" > "$work/refuted.txt"
if [ "$candidates" -eq 1 ] && [ -s "$work/refuted.txt" ]; then
  echo "PROOF pass1 could not keep $(wc -l < "$work/refuted.txt") candidate constants, pass2 runs without them"
  prove_pass pass2 "$work/refuted.txt"
  last_pass=pass2
fi

# ============================================================================
# Results
# ============================================================================
status_file=$last
total=$(sed -n -E 's/^Found ([0-9]+) \$equiv cells in equiv:.*/\1/p' "$status_file")
proven=$(sed -n -E 's/^ *Of those cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\1/p' "$status_file")
unproven=$(sed -n -E 's/^ *Of those cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\2/p' "$status_file")
if grep -q "^Equivalence successfully proven!" "$status_file"; then
  proven=$total
  unproven=0
fi
[ -n "$total" ] && [ -n "$proven" ] && [ -n "$unproven" ] || fail "status not parsed in $status_file"
seconds=$(cat "$work/$last_pass/seconds")

# Undecided bits, grouped by signal with indices folded
grep -E "^ *Unproven \\\$equiv" "$status_file" | awk '{print $4}' | sed -E 's/_gold$//; s/\[[0-9]+\]/[*]/g' |
  sort | uniq -c | sort -rn > "$work/unproven.txt"

# Outputs that an undecided signal reaches, pins apart from macro inputs
[ -f "$work/$last_pass/outputs.txt" ] && [ -f "$work/$last_pass/reached.txt" ] || fail "no output lists in $work/$last_pass"
outputs=$(grep -c / "$work/$last_pass/outputs.txt")
reached=$(grep -c / "$work/$last_pass/reached.txt")
macro_outputs=$(grep -c '/.*\.macro\.' "$work/$last_pass/outputs.txt")
macro_reached=$(grep -c '/.*\.macro\.' "$work/$last_pass/reached.txt")
sed -E 's#^[^/]+/##' "$work/$last_pass/reached.txt" | grep -v '\.macro\.' | sed -E 's/^(tx|rx)[0-5]_/\1<p>_/' |
  sort | uniq -c > "$work/reached_pins.txt"
touch "$work/$last_pass/candidates.txt"
kept=$(grep -c . "$work/$last_pass/candidates.txt")

echo "PROOF $total matched signal bits, $proven proved, $unproven undecided, $constant_bits proved constants tied," \
     "$kept candidate constants kept," \
     "equiv_simple -seq $seq_depth, equiv_induct -seq $induct, $last_pass, $seconds s"
echo "PROOF $((outputs - macro_outputs - reached + macro_reached)) of $((outputs - macro_outputs)) pins and" \
     "$((macro_outputs - macro_reached)) of $macro_outputs macro inputs free of undecided signals"
head -20 "$work/unproven.txt"
if [ "$reached" -gt "$macro_reached" ]; then
  echo "Pins reached by undecided signals:"
  cat "$work/reached_pins.txt"
fi
if [ "$unproven" -eq 0 ] && [ "$total" -gt 0 ] && [ "$reached" -eq 0 ]; then
  echo "EQUIV PROOF PASS $proven of $total"
else
  echo "EQUIV PROOF FAIL $unproven of $total undecided"
  exit 1
fi
