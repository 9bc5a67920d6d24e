#!/usr/bin/env bash
# usage: scripts/bench_assert.sh [output folder], THREADS build jobs (3)
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench_assert}
threads=${THREADS:-3}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out/models" "$out/fault"

# sources and runs as the design file lists them
design_files=$(python3 -c 'import json; d = json.load(open("designs/dmap_top.json")); print(" ".join(d["files"]))') || exit 1
bench_files=$(python3 -c 'import json; d = json.load(open("designs/dmap_top.json")); print(" ".join(d["bench"]["files"]))') || exit 1
runs=$(python3 -c 'import json; d = json.load(open("designs/dmap_top.json")); print(" ".join(p.lstrip("+") for p in d["bench"]["plusargs"]))') || exit 1
period=$(python3 -c 'import json; d = json.load(open("designs/dmap_top.json")); print(d["clocks"][0]["period_ns"])') || exit 1

# memory models from the kit, read in place
memories=""
for memory in RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  [ -f "$sram/$memory.v" ] || { echo "FAIL models: $sram/$memory.v is missing"; exit 1; }
  memories="$memories $sram/$memory.v"
done

# clock gate cell: the kit's model is built from primitives that Verilator does not take
cat > "$out/models/sg13g2_slgcp_1.sv" <<'EOF'
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# inverted collision checks, in a copy that stays under the output folder
sed -e 's/wr_addr_even != read_addr_even/wr_addr_even == read_addr_even/' \
    -e 's/wr_addr_even != rd_addr_even/wr_addr_even == rd_addr_even/' \
    -e 's/wr_addr_odd != read_addr_odd/wr_addr_odd == read_addr_odd/' \
    -e 's/wr_addr_odd != rd_addr_odd/wr_addr_odd == rd_addr_odd/' \
    rtl/channel/channel_store.sv > "$out/fault/channel_store.sv"
inverted=$(diff rtl/channel/channel_store.sv "$out/fault/channel_store.sv" | grep -c '^>')
[ "$inverted" -eq 4 ] || { echo "FAIL fault: $inverted of 4 assertions inverted in the copy"; exit 1; }

build() {
  local folder=$1
  shift
  verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module dmap_top_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$folder/obj" -o bench \
    -Itb "$out/models/sg13g2_slgcp_1.sv" $memories "$@" $bench_files \
    > "$folder/build.log" 2>&1 || { echo "FAIL build in $folder, see $folder/build.log"; return 1; }
}

# A run passes when it ends with BENCH PASS and prints no BENCH FAIL,
# failed assertion or error.
run() {
  local folder=$1
  local name=$2
  local log=$folder/run.$name.log
  local started=$(date +%s.%N)
  "$folder/obj/bench" +verilator+seed+1 "+$name" "+period_ns=$period" > "$log" 2>&1
  local status=$?
  local seconds=$(echo "$(date +%s.%N) - $started" | bc)
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$log"; then
    printf 'PASS %s (%.1f s)\n' "$name" "$seconds"
    return 0
  fi
  printf 'FAIL %s (%.1f s, exit %d): %s\n' "$name" "$seconds" "$status" \
    "$(grep -m1 'Assertion failed\|BENCH FAIL\|%Error' "$log")"
  return 1
}

failed=0
verilator --version

# the present bench
mkdir -p "$out/bench"
build "$out/bench" $design_files || exit 1
for name in $runs; do
  run "$out/bench" "$name" || failed=1
done

# the inverted copy must stop the first run on a named assertion
mkdir -p "$out/fault/bench"
fault_files=$(echo $design_files | sed "s|rtl/channel/channel_store.sv|$out/fault/channel_store.sv|")
build "$out/fault/bench" $fault_files || exit 1
first=${runs%% *}
if run "$out/fault/bench" "$first"; then
  echo "MISS fault: the inverted collision assertions did not fail"
  failed=1
elif grep -q 'Assertion failed in .*\.\(even\|odd\)_\(after\|before\)_read' "$out/fault/bench/run.$first.log"; then
  echo "caught fault: $(grep -m1 'Assertion failed' "$out/fault/bench/run.$first.log")"
else
  echo "MISS fault: the run failed, but not on a collision assertion"
  failed=1
fi

[ $failed -eq 0 ]
