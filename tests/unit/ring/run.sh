#!/bin/bash
# Build and run the ring reset unit testbench
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="${UNIT_OUT:-$root/build/unit/ring}"
jobs="${UNIT_JOBS:-3}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "$tool is not on PATH"; exit 1; }
done

# RTL and macros as the design file lists them
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
models="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  models="$models $kit/$macro.v"
done
models="$models $root/tb/models/sg13g2_slgcp_1.v"

# Build once with the block's synchronizers and once with the model that resolves late
build() {
  name=$1
  sync=$2
  defines=$3
  sources="$models"
  for file in $rtl; do
    if [ "$file" = rtl/ora_sync.sv ]; then
      sources="$sources $sync"
    else
      sources="$sources $root/$file"
    fi
  done
  echo "building the ring bench ($name synchronizers) from $root in $out/$name"
  verilator --binary --timing -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1" -MAKEFLAGS "OPT_GLOBAL=-O1" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --x-assign unique --x-initial unique \
    --top-module ring_tb -Mdir "$out/$name" -o ring_tb $defines \
    $sources "$here/ring_tb.sv" > "$out/$name.build.log" 2>&1 \
    || { grep -m 20 -E '%Error|error:' "$out/$name.build.log" || tail -n 20 "$out/$name.build.log"; exit 1; }
}

start=$(date +%s)
build block "$root/rtl/ora_sync.sv"
build late "$here/models/ora_sync.sv" +define+LATE_SYNC
echo "built in $(( $(date +%s) - start )) s"

# Runs: name, build, then plusargs. The reset falls 4 ps before the ring edge r1 that samples a write's head, and the
# fourth core edge after r0 is placed 40 ps after r1 unless the run says otherwise.
runs="
late.threshold.85 late +target=threshold +core_mhz=85
late.threshold.90 late +target=threshold +core_mhz=90
late.threshold.95 late +target=threshold +core_mhz=95
late.window.85 late +target=window +core_mhz=85
late.window.90 late +target=window +core_mhz=90
late.window.95 late +target=window +core_mhz=95
block.threshold.85 block +target=threshold +core_mhz=85
block.threshold.95 block +target=threshold +core_mhz=95
block.window.90 block +target=window +core_mhz=90
late.threshold.85.edge_late late +target=threshold +core_mhz=85 +edge_ps=640
late.window.95.edge_late late +target=window +core_mhz=95 +edge_ps=640
late.threshold.90.edge_early late +target=threshold +core_mhz=90 +edge_ps=-560
late.threshold.85.period_early late +target=threshold +core_mhz=85 +fall_periods=-1
late.window.90.period_early late +target=window +core_mhz=90 +fall_periods=-1
"

# Judge one run by its verdict, which must be its last line before the simulator's note of $finish
judge() {
  log=$1
  name=$(basename "$log" .log)
  verdict=$(grep -v 'Verilog \$finish$' "$log" | tail -n 1 | grep -E '^BENCH (PASS|FAIL)' || true)
  if echo "$verdict" | grep -q '^BENCH PASS'; then
    echo pass > "$log.verdict"
    echo "  $name: $verdict"
  else
    echo fail > "$log.verdict"
    printf '  %s: %s, see %s\n%s\n' "$name" "${verdict:-no verdict}" "$log" "$(grep 'FAIL:' "$log" | head -n 8)"
  fi
}

# Keep a few runs going, and judge each as it ends
echo "$runs" | grep -v '^$' > "$out/runs.txt"
start=$(date +%s)
while read -r name build options; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  log="$out/$name.log"
  rm -f "$log" "$log.verdict"
  echo "running $name: $options"
  (
    timeout 120 "$out/$build/ring_tb" $options +verilator+seed+1 +verilator+rand+reset+2 +verilator+quiet \
      > "$log" 2>&1 || true
    judge "$log"
  ) &
done < "$out/runs.txt"
wait

total=$(wc -l < "$out/runs.txt")
passed=0
while read -r name rest; do
  if [ "$(cat "$out/$name.log.verdict" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  fi
done < "$out/runs.txt"
echo "$passed of $total runs passed in $(( $(date +%s) - start )) s"
if [ "$passed" -ne "$total" ]; then
  echo "ring bench: FAIL"
  exit 1
fi
echo "ring bench: PASS"
