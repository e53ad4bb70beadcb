#!/bin/sh
# BIST run on the faulty macro models: every macro must fail at its first faulty address
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/bench}/bist_faulty
mkdir -p "$work"
cd "$root"

# kit cells that the RTL instantiates, from the platform where it lies
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
rtl=$(ls rtl/ide_rx_pkg.sv; ls rtl/*.sv | grep -v 'rtl/ide_rx_pkg.sv')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ide_rx_tb -Mdir "$work/obj" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  $rtl tests/models/faulty/*.v model/ide_rx_ref_pkg.sv tb/ide_rx_tb.sv > "$work/build.log" 2>&1

"$work/obj/Vide_rx_tb" +test=bist +bist_faulty +seed=1 +period_ns=1 | tee "$work/run.log"
grep -qx 'BENCH PASS' "$work/run.log"
! grep -q 'BENCH FAIL' "$work/run.log"
