#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build and run the register ring unit test
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RING_BUILD_DIR:-$root/build/ring}
seeds=${RING_SEEDS:-"1 2 3"}
tests="normal refused ring_reset core_reset both core_idle"

mkdir -p "$build"

# lint
verilator --lint-only -Wall \
  "$root/rtl/rx_sync_2ff.sv" "$root/rtl/rx_ring.sv" "$root/rtl/rx_ring_cdc.sv" \
  --top-module rx_ring || exit 1
verilator --lint-only -Wall "$root/tests/unit/top/lint.vlt" \
  "$root/rtl/rx_sync_2ff.sv" "$root/rtl/rx_clock_gate.sv" "$root/rtl/rx_ring_cdc.sv" \
  "$root/tb/models/sg13g2_slgcp_1.v" --top-module rx_ring_cdc || exit 1

# build
verilator --binary --timing --timescale 1ps/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rx_ring_tb -Mdir "$build/obj" -o rx_ring_tb \
  "$root/rtl/rx_sync_2ff.sv" "$root/rtl/rx_ring.sv" "$root/rtl/rx_clock_gate.sv" \
  "$root/rtl/rx_ring_cdc.sv" "$root/tb/models/sg13g2_slgcp_1.v" "$root/tests/unit/ring/rx_ring_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  exit 1
}

# runs
passed=0
failed=0
for test in $tests; do
  for seed in $seeds; do
    log="$build/$test.$seed.log"
    "$build/obj/rx_ring_tb" +test="$test" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "pass $test seed $seed"
    else
      failed=$((failed + 1))
      echo "FAIL $test seed $seed ($log)"
      grep -m 5 ERROR "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
