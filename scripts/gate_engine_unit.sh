#!/bin/bash
# ============================================================================
# gate_engine_unit.sh : gate engine unit bench over many lists
# ============================================================================
# Usage: scripts/gate_engine_unit.sh [RTL_FOLDER] [OUTPUT_FOLDER] [RANDOM_RUNS]
#
# Builds tb/unit/gate_engine_tb.sv on the gate engine of RTL_FOLDER, runs the
# fixed lists below and RANDOM_RUNS lists drawn from a fixed seed, and fails
# when any run fails or prints no verdict.
set -uo pipefail

rtl=${1:-rtl}
out=${2:-build/gate_engine_unit}
random_runs=${3:-60}

rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$out/obj" --top-module gate_engine_tb -o bench \
  "$rtl/tsn_pkg.sv" "$rtl/gate_engine.sv" "$rtl/clock_gate.sv" scripts/scan_clock_gate.v \
  tb/unit/gate_engine_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "RESULT FAIL build"; exit 1; }

# Fixed lists: entries shorter than two cycles and than a read, at the read
# pace, through the probe, and long
runs=(
  "+min=1 +max=16 +entries=64 +mode=1"
  "+min=1 +max=20 +entries=50"
  "+min=29 +max=29 +entries=50"
  "+min=20 +max=33 +entries=64 +mode=1"
  "+min=34 +max=34 +entries=40 +mode=1"
  "+min=44 +max=44 +entries=64"
  "+min=44 +max=44 +entries=64 +mode=2"
  "+min=164 +max=164 +entries=64"
  "+min=164 +max=164 +entries=64 +mode=3"
  "+min=200 +max=3000 +entries=64"
  "+min=512 +max=5000 +entries=64 +mode=2"
)

# Random lists
RANDOM=7
ranges=("20 40" "34 60" "60 199" "100 260" "20 600" "200 3000")
for ((run = 0; run < random_runs; run++)); do
  read -r low high <<< "${ranges[$((RANDOM % 6))]}"
  runs+=("+min=$low +max=$high +entries=$((RANDOM % 64 + 1)) +contention=$(((RANDOM % 2) * 30)) +mode=$((RANDOM % 4)) +seed=$((run + 1))")
done

failed=0
for args in "${runs[@]}"; do
  # shellcheck disable=SC2086
  log=$(timeout 600 "$out/obj/bench" $args 2>&1)
  verdict=$(grep -E "^UNIT (PASS|FAIL)" <<< "$log" | tail -1)
  [ -n "$verdict" ] || verdict="UNIT FAIL: no verdict"
  [ "$verdict" = "UNIT PASS" ] || failed=$((failed + 1))
  printf "%-10s %-62s %s\n" "${verdict#UNIT }" "$args" "$(grep -E '^queue 7|^late|^back in step' <<< "$log" | tr '\n' ' ')"
  grep -E "error:" <<< "$log" | head -3
done

if [ "$failed" -eq 0 ]; then
  echo "RESULT PASS ${#runs[@]} runs"
else
  echo "RESULT FAIL $failed of ${#runs[@]} runs"
  exit 1
fi
