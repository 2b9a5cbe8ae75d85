#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh : build and run the unit testbenches in Verilator
# ---------------------------------------------------------------------------
#
# Usage: tests/unit/run.sh [bench ...]   (from the repository root)
# RTL selects another source folder, BUILD the build folder.

RTL=${RTL:-rtl}
BUILD=${BUILD:-build/unit}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

sources() {
  case $1 in
    tb_tps_passthru)   echo "$RTL/tps_passthru.sv" ;;
    tb_tps_stream_out) echo "$RTL/tps_clock_gate.sv $RTL/tps_stream_out.sv $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v" ;;
    tb_tps_ahb_regs)   echo "rtl/tps_pkg.sv $RTL/tps_ahb_regs.sv" ;;
    tb_tps_cfg_cdc)    echo "rtl/tps_pkg.sv $RTL/tps_sync.sv $RTL/tps_clock_gate.sv $RTL/tps_cfg_cdc.sv $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v" ;;
    tb_tps_status_cdc) echo "$RTL/tps_sync.sv $RTL/tps_status_cdc.sv" ;;
    *)                 return 1 ;;
  esac
}

benches=${*:-"tb_tps_passthru tb_tps_stream_out tb_tps_ahb_regs tb_tps_cfg_cdc tb_tps_status_cdc"}
failed=0

for bench in $benches; do
  files=$(sources "$bench") || { echo "FAIL $bench: unknown testbench"; failed=1; continue; }
  mkdir -p "$BUILD/$bench"

  # The standard-cell models carry their own timescale.
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
         rtl/kit_models.vlt --top-module "$bench" -Mdir "$BUILD/$bench" \
         $files "tests/unit/$bench.sv" > "$BUILD/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $BUILD/$bench/build.log"
    failed=1
    continue
  fi

  "$BUILD/$bench/V$bench" > "$BUILD/$bench/run.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $bench" "$BUILD/$bench/run.log"; then
    grep "^PASS $bench" "$BUILD/$bench/run.log"
  else
    grep "^FAIL $bench" "$BUILD/$bench/run.log" || echo "FAIL $bench: exit $status without a result line"
    failed=1
  fi
done

exit $failed
