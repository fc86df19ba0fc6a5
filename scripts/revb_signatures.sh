#!/bin/bash
# ============================================================================
# revb_signatures.sh : revision A stream signatures for the revision B bench
# ============================================================================
# Runs the revision B testbench on the rtl/ sources, with their top renamed
# and +revision_a_part, and prints each run's stream signatures in the form
# of revision_a_signature in eco/tb/tsn_bridge_revb_tests.svh. Every run of
# design.json and of [[extra_bench]] in signoff/tsn_bridge_revb.toml is
# taken with the plusargs and seed that the sign-off gives it. A run that
# fails or prints no signature for a port stops the script.
#
# Usage: scripts/revb_signatures.sh [FOLDER]   (after make revb-bench)
set -euo pipefail

out=${1:-build/revb_signatures}
bench=build/tsn_bridge_revb/bench
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

test -f $bench/tb/tsn_bridge_tb.sv || { echo "FAIL no revision B bench: run make revb-bench"; exit 1; }

# Revision A sources under revision B's top name
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed 's/^module tsn_bridge #/module tsn_bridge_revb #/' rtl/tsn_bridge.sv > "$out/rtl/tsn_bridge_revb.sv"
rm "$out/rtl/tsn_bridge.sv"
test "$(grep -c '^module tsn_bridge_revb #' "$out/rtl/tsn_bridge_revb.sv")" = 1

sources=("$out/rtl/tsn_pkg.sv")
for file in "$out"/rtl/*.sv; do
  [ "$file" = "$out/rtl/tsn_pkg.sv" ] || sources+=("$file")
done

# Build. Source files over 10 MB are compiled without optimisation, as
# the sign-off's own bench build does, because the compiler takes most of
# an hour over them at -O1.
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" --prefix Vbench --top-module tsn_bridge_tb -o bench \
  -I$bench/tb -I$bench/model \
  tb/models/*.v $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v \
  "${sources[@]}" $bench/model/bridge_model_pkg.sv $bench/tb/tsn_bridge_tb.sv > "$out/build.log" 2>&1 ||
  { grep %Error "$out/build.log" | head; echo "FAIL verilate"; exit 1; }
for file in $(find "$out/obj" -maxdepth 1 -name 'Vbench___024root__*.cpp' -size +10M); do
  base=$(basename "$file" .cpp)
  mv "$file" "$out/obj/${base}_long0.cpp"
  sed -i "/^  $base \\\\\$/d" "$out/obj/Vbench_classes.mk"
  echo "VM_CLASSES_SLOW += ${base}_long0" >> "$out/obj/Vbench_classes.mk"
done
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 ||
  { tail -20 "$out/compile.log"; echo "FAIL compile"; exit 1; }

# Runs as the sign-off names them
mapfile -t runs < <(python3 - <<'EOF'
import json, tomllib
runs = list(json.load(open("design.json"))["bench"]["plusargs"])
for extra in tomllib.load(open("signoff/tsn_bridge_revb.toml", "rb")).get("extra_bench", []):
    runs += extra["plusargs"]
print("\n".join(runs))
EOF
)

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

for run in "${runs[@]}"; do
  name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$run")
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run +revision_a_part +period_ns=$period > "$log" 2>&1 || true
  mapfile -t values < <(sed -n 's/^port \([0-5]\) stream signature \([0-9a-f]*\)$/\2/p' "$log")
  if [ "${#values[@]}" -ne 6 ]; then
    tail -5 "$log"
    echo "FAIL run $run: ${#values[@]} signatures of 6"
    exit 1
  fi
  echo "      \"$name\": return signatures('{"
  for port in 0 1 2 3 4; do
    echo "                                  64'h${values[$port]:0:8}_${values[$port]:8:8},"
  done
  echo "                                  64'h${values[5]:0:8}_${values[5]:8:8}}, port);"
done
