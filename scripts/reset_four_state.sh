#!/usr/bin/env bash
# ============================================================================
# reset_four_state.sh : four-state reset simulation of a netlist
# ============================================================================
# Usage: reset_four_state.sh NETLIST WORK_DIR

set -u -o pipefail

netlist=$1
work=$2
scripts=$(cd "$(dirname "$0")" && pwd)
compile_limit=${COMPILE_TIMEOUT:-900}
run_limit=${RUN_TIMEOUT:-900}
check_cycles=${CHECK_CYCLES:-1000}

cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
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
command -v iverilog > /dev/null || fail "no iverilog on PATH"
mkdir -p "$work"
start=$(date +%s)

# Top module for the testbench, the only one of a flat netlist
modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist")
[ "$(echo $modules | wc -w)" -eq 1 ] || fail "$netlist defines $(echo $modules | wc -w) modules, where one top is needed"
top=$modules
echo "TOP $top"

# ============================================================================
# Models
# ============================================================================
# Run-time copy of the kit's cells with 0.1 ns on every flop output. With
# zero delay, a flop behind a clock gate can take the new value of a flop on
# the ungated clock in the same time step.
sed '/^module sg13g2_s\?df/,/^endmodule/ s/buf (Q\(_N\)\?, \(int_fwire_IQN\?\));/buf #0.1 (Q\1, \2);/' \
  "$cell_dir/sg13g2_stdcell.v" > "$work/cells.v" || fail "cell models"
delayed=$(grep -c "buf #0.1 (Q" "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flop output found in $cell_dir/sg13g2_stdcell.v"

sram_models=""
for sram in $srams; do
  sram_models="$sram_models $sram_dir/$sram.v"
done
sram_models="$sram_models $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_models="$sram_models $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# ============================================================================
# Build and run
# ============================================================================
# The kit's specify blocks draw "sorry: ifnone" notes from Icarus. They only
# concern path delays, which this check does not use.
timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL -DDESIGN="$top" -s reset_four_state_tb -o "$work/sim.vvp" \
  "$scripts/reset_four_state_tb.v" "$netlist" "$work/cells.v" "$cell_dir/sg13g2_udp.v" $sram_models \
  > "$work/build.log" 2>&1 || fail "Icarus build failed or passed ${compile_limit} s, see $work/build.log"
if grep -v "sorry: ifnone" "$work/build.log" | grep -qi "error"; then
  fail "Icarus build errors, see $work/build.log"
fi
build_time=$(seconds "$start")

run_start=$(date +%s)
timeout "$run_limit" vvp -n "$work/sim.vvp" +check_cycles="$check_cycles" > "$work/sim.log" 2>&1
run_status=$?
run_time=$(seconds "$run_start")
grep -E "^(RESET|output|CHECKED|RESULT)|  (PASS|FAIL)$" "$work/sim.log"
echo "TIME build ${build_time} s, simulation ${run_time} s, total $(seconds "$start") s"

[ $run_status -eq 0 ] || fail "simulation stopped with status $run_status, see $work/sim.log"
grep -q "^RESULT PASS" "$work/sim.log" || fail "unknown control outputs after reset"
echo "RESULT PASS four-state reset of $netlist"
