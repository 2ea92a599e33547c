#!/bin/sh
# ----------------------------------------------------------------------------
# smoke.sh : build and run one rx_partition symbol against the model
# ----------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/front/smoke"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

cd "$root"
mkdir -p "$work"
taps=${TAPS:-4}
TAPS=$taps python3 tests/unit/front/gen_smoke.py "$work"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL -GTAPS=$taps --top-module partition_smoke_tb -Mdir "$work/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  rtl/rx_clock_gate.sv rtl/rx_sram_512x64.sv rtl/rx_sram_256x64.sv \
  rtl/rx_sample_buffer.sv rtl/rx_pass_ctrl.sv rtl/rx_farrow.sv rtl/rx_chirp_gen.sv \
  rtl/rx_twiddle.sv rtl/rx_butterfly.sv rtl/rx_fft_ctrl.sv rtl/rx_power.sv \
  rtl/rx_partition.sv \
  tests/unit/front/partition_smoke_tb.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

timeout 300 "$work/obj/Vpartition_smoke_tb"
