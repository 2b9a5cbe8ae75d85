#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# tps_labeler_test.sh : labeler unit test under stalls and at full rate
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/labeler/unit}
rtl=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# vectors
python3 tests/unit/tps_labeler_ref.py "$build/vectors" --seed "${SEED:-1}" --random "${FRAMES:-120}"

# build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module tps_labeler_tb -Mdir "$build/obj" -o sim \
  rtl/kit_models.vlt rtl/tps_pkg.sv \
  "$rtl/tps_labeler_free.sv" "$rtl/tps_labeler_merge.sv" "$rtl/tps_labeler_assign.sv" \
  "$rtl/tps_labeler.sv" rtl/tps_sram_2p_256x32.sv \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/unit/tps_labeler_tb.sv > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }

# runs
status=0
for rates in "100 100" "70 60" "40 90" "95 30"; do
  read -r valid ready <<< "$rates"
  "$build/obj/sim" +vectors="$build/vectors" +valid="$valid" +ready="$ready" || status=1
done
exit $status
