#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the front-end unit testbench
# ----------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/front/unit"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

cd "$root"
mkdir -p "$work"
taps=${TAPS:-4}
TAPS=$taps python3 tests/unit/front/gen_vectors.py "$work"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL -GTAPS=$taps --top-module front_tb -Mdir "$work/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  rtl/rx_clock_gate.sv rtl/rx_sram_512x64.sv \
  rtl/rx_sample_buffer.sv rtl/rx_pass_ctrl.sv rtl/rx_farrow.sv rtl/rx_chirp_gen.sv \
  tests/unit/front/front_tb.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

timeout 300 "$work/obj/Vfront_tb"
