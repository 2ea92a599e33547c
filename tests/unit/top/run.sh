#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : lint and unit tests of the top-level logic
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
work=${UNIT_WORK:-$root/build/top/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
mkdir -p "$work"
cd "$root"

# ============================================================================
# Lint of the top's own modules
# ============================================================================
own=(rx_top rx_seq rx_combiner rx_profile rx_pick rx_doppler_loop rx_result rx_regs rx_reset_sync)
pattern=$(IFS='|'; echo "${own[*]}")
verilator --lint-only -Wall -Wno-fatal +define+FUNCTIONAL "$here/lint.vlt" rtl/*.sv \
  tb/models/sg13g2_slgcp_1.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "${models[@]}" \
  --top-module rx_top > "$work/lint.log" 2>&1 || true
if grep -E "^%(Warning|Error)" "$work/lint.log" | grep -E "rtl/($pattern)\.sv" ; then
  echo "lint: findings in the top's own modules"
  exit 1
fi
if grep -q "^%Error" "$work/lint.log"; then
  grep "^%Error" "$work/lint.log"
  exit 1
fi
echo "lint: clean"

# ============================================================================
# Framing
# ============================================================================
python3 "$here/gen_seq.py" "$work/events.txt"
verilator --binary -j 1 --timing -Wno-fatal -Wno-lint -Wno-style \
  "$here/seq_tb.sv" rtl/rx_seq.sv rtl/rx_clock_gate.sv tb/models/sg13g2_slgcp_1.v --top-module seq_tb -Mdir "$work/seq" > "$work/seq.log" 2>&1
"$work/seq/Vseq_tb" +events="$work/events.txt" | tee "$work/seq_run.log" | grep -E "seq_tb|beat|start|counters"
grep -q "seq_tb PASSED" "$work/seq_run.log"

# ============================================================================
# Symbol path, loop latency and read-back
# ============================================================================
python3 "$here/gen_top.py" "$work/cases"
top_files=(
  rtl/rx_top.sv rtl/rx_seq.sv rtl/rx_combiner.sv rtl/rx_profile.sv rtl/rx_pick.sv
  rtl/rx_doppler_loop.sv rtl/rx_result.sv rtl/rx_regs.sv rtl/rx_reset_sync.sv
  rtl/rx_sync_2ff.sv rtl/rx_clock_gate.sv rtl/rx_sram_512x32.sv rtl/rx_sram_512x32_2p.sv
  tb/models/sg13g2_slgcp_1.v
)
verilator --binary -j 1 --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  "$here/top_tb.sv" "$here"/doubles/*.sv "${top_files[@]}" "${models[@]}" \
  --top-module top_tb -Mdir "$work/top" > "$work/top.log" 2>&1
for case in tracking wrap quiet backpressure reset share rule decision; do
  extra=""
  if [ "$case" = tracking ]; then
    extra=+need_latency
  fi
  "$work/top/Vtop_tb" +expect="$work/cases/$case/expect.txt" \
    +energies="$work/cases/$case/energies.hex" $extra | tee "$work/top_$case.log" | grep -E "top_tb|FIGURE|result|word|ratio"
  grep -q "top_tb PASSED" "$work/top_$case.log"
done

# ============================================================================
# Loop latency through the real partitions
# ============================================================================
verilator --binary -j 1 --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  "$here/loop_tb.sv" rtl/*.sv tb/models/sg13g2_slgcp_1.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "${models[@]}" --top-module loop_tb -Mdir "$work/loop" > "$work/loop.log" 2>&1
"$work/loop/Vloop_tb" | tee "$work/loop_run.log" | grep -E "loop_tb|FIGURE"
grep -q "loop_tb PASSED" "$work/loop_run.log"

echo "unit tests of the top: 10 passed, 0 failed"
