#!/bin/sh
# ---------------------------------------------------------------------------
# tps_splitter_run.sh : build and run the splitter testbench
# ---------------------------------------------------------------------------
#
# usage: tests/unit/tps_splitter_run.sh [build folder] [seed ...]
# RTL is taken from $RTL_DIR when set, so that a changed copy can be tried.

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/splitter}
[ $# -gt 0 ] && shift
seeds=${*:-1 2 3}
rtl=${RTL_DIR:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$build"
cd "$build"

verilator --binary --timing --assert -j 4 --unroll-count 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tps_splitter_tb -Mdir obj \
  "$root/rtl/kit_models.vlt" \
  "$rtl/tps_pkg.sv" \
  "$rtl/tps_splitter.sv" \
  "$rtl/tps_clock_gate.sv" \
  "$rtl/tps_sram_1p_64x64.sv" \
  "$root/tests/unit/tps_splitter_tb.sv" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > build.log 2>&1 || { tail -40 build.log; exit 1; }

for seed in $seeds; do
  echo "seed $seed"
  ./obj/Vtps_splitter_tb +verilator+seed+"$seed" +verilator+rand+reset+2 || exit 1
done
