#!/bin/sh
# ---------------------------------------------------------------------------
# tps_distance_test.sh : build and run the tps_distance unit test
# ---------------------------------------------------------------------------

# usage: tps_distance_test.sh BUILD_DIR [RTL_DIR]
set -e

here=$(cd "$(dirname "$0")" && pwd)
build=${1:?build folder}
rtl=${2:-$here/../../rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$build"
python3 "$here/tps_distance_ref.py" "$build/vectors"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -j 4 --Mdir "$build/obj" -I"$build/vectors" --top-module tps_distance_tb \
  "$rtl/tps_pkg.sv" "$rtl/tps_distance.sv" "$rtl/tps_sram_1p_256x48.sv" \
  "$rtl/tps_clock_gate.sv" "$here/tps_distance_tb.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build.log" 2>&1

# full rate, then random handshakes on both sides
seed=1
for rates in "100 100" "70 100" "100 50" "40 40" "95 90" "100 20" "20 100"; do
  set -- $rates
  log="$build/run_$seed.log"
  if ! "$build/obj/Vtps_distance_tb" +vectors="$build/vectors" +in_rate=$1 +out_rate=$2 \
      +verilator+seed+$seed > "$log" 2>&1; then
    grep -v "^- " "$log" | head -20
    echo "FAIL at rates $1 $2, see $log"
    exit 1
  fi
  grep "^tps_distance_tb:" "$log"
  seed=$((seed + 1))
done
