#!/bin/sh
# Build and run the control plane unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${UNIT_OUT:-$root/build/control/unit}"
mkdir -p "$out"

# Compile the model with little optimization: the runs are short and the build is most of the time
opt="${UNIT_OPT:--O0}"

echo "building the control unit bench in $out"
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=$opt" -MAKEFLAGS "OPT_GLOBAL=$opt" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module control_tb -Mdir "$out/obj" -o control_tb \
  "$root/rtl/ora_pkg.sv" \
  "$root/rtl/ora_sync.sv" \
  "$root/rtl/ora_reset_sync.sv" \
  "$root/rtl/ora_clock_gate.sv" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  "$root/rtl/ora_ring_node.sv" \
  "$root/rtl/ora_regs.sv" \
  "$root/rtl/ora_control.sv" \
  "$root/rtl/ora_target_map.sv" \
  "$root/tests/unit/control/control_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

failed=0
for test in registers ring sequencer core_reset ring_reset resets_min scan; do
  for seed in 1 2 3; do
    log="$out/$test.$seed.log"
    echo "running $test with seed $seed"
    "$out/obj/control_tb" +test=$test +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
      echo "  $(grep "checks, " "$log"): pass"
    else
      echo "  failed, see $log"
      grep FAIL "$log" | head -n 5
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "control unit bench: FAIL"
  exit 1
fi
echo "control unit bench: PASS"
