#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan chain trace and shift simulation of a netlist
# ============================================================================
# Usage: scan_shift.sh NETLIST WORK_DIR

set -u -o pipefail

netlist=$1
work=$2
scripts=$(cd "$(dirname "$0")" && pwd)
threads=${CHECK_THREADS:-2}
compile_limit=${COMPILE_TIMEOUT:-1800}
run_limit=${RUN_TIMEOUT:-600}

cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
srams="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
       RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"

fail() {
  echo "RESULT FAIL $1"
  exit 1
}

seconds() {
  echo $(( $(date +%s) - $1 ))
}

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work"
start=$(date +%s)

# Top module for the testbench, the only one of a flat netlist
modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist")
[ "$(echo $modules | wc -w)" -eq 1 ] || fail "$netlist defines $(echo $modules | wc -w) modules, where one top is needed"
top=$modules
echo "TOP $top"

# ============================================================================
# Trace
# ============================================================================
python3 "$scripts/scan_trace.py" --netlist "$netlist" \
  --arguments "$work/lengths.args" --order "$work/chains.txt" > "$work/trace.log" 2>&1
trace_status=$?
cat "$work/trace.log"
grep -q "^TRACE " "$work/trace.log" || fail "trace stopped, see $work/trace.log"
trace_time=$(seconds "$start")

# ============================================================================
# Cell models
# ============================================================================
# Yosys builds the cells from their Liberty functions. The clock gate has
# none there, so its model comes from scan_clock_gate.v.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"

# ============================================================================
# Build and shift
# ============================================================================
sram_models=""
for sram in $srams; do
  sram_models="$sram_models $sram_dir/verilog/$sram.v"
done
sram_models="$sram_models $sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models="$sram_models $sram_dir/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Verilator with the cells' Liberty functions, because it builds the full
# netlist in minutes and orders clock trees correctly, where Icarus with the
# kit's zero-delay models loses bits behind clock buffers. It is two-state
# and picks one of several drivers, so the trace above judges opens and
# shorts, and the build carries on past MULTIDRIVEN.
build_start=$(date +%s)
timeout "$compile_limit" verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
  +define+FUNCTIONAL +define+DESIGN="$top" -Mdir "$work/obj" -o scan_shift_sim \
  "$scripts/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$scripts/scan_clock_gate.v" $sram_models \
  > "$work/build.log" 2>&1 || fail "Verilator build failed or passed ${compile_limit} s, see $work/build.log"
build_time=$(seconds "$build_start")

run_start=$(date +%s)
timeout "$run_limit" "$work/obj/scan_shift_sim" +verilator+seed+7 +verilator+rand+reset+2 \
  $(cat "$work/lengths.args") > "$work/sim.log" 2>&1
run_status=$?
run_time=$(seconds "$run_start")
grep -E "^(SHIFT|chain|[0-9]+ |RESULT)" "$work/sim.log"
echo "TIME trace ${trace_time} s, build ${build_time} s, shift ${run_time} s, total $(seconds "$start") s"

[ $run_status -eq 0 ] || fail "simulation stopped with status $run_status, see $work/sim.log"
grep -q "^RESULT PASS" "$work/sim.log" || fail "shift mismatch"
[ $trace_status -eq 0 ] || fail "trace errors"
echo "RESULT PASS scan shift of $netlist"
