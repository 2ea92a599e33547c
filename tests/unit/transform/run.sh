#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the transform unit testbench
# ----------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/transform}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

test -d "$kit" || { echo "run.sh: SRAM models not found under $kit" >&2; exit 1; }
mkdir -p "$build"
cd "$root"

python3 tests/unit/transform/gen_vectors.py "$build/vectors"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module tb_transform -Mdir "$build/obj" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  rtl/rx_clock_gate.sv rtl/rx_sram_256x64.sv \
  rtl/rx_twiddle.sv rtl/rx_butterfly.sv rtl/rx_fft_ctrl.sv rtl/rx_power.sv \
  tests/unit/transform/tb_transform.sv > "$build/verilate.log" 2>&1 \
  || { tail -30 "$build/verilate.log"; exit 1; }

"$build/obj/Vtb_transform" +vectors="$build/vectors"
