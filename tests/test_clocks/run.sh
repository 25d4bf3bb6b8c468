#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=${TEST_CLOCKS_BUILD:-$root/build/test_clocks/bench}
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 0 \
  --Mdir "$build" --top-module test_clocks_tb \
  "$root/tests/test_clocks/test_clocks_tb.sv" "$root"/rtl/*.sv "$root"/macros/*.sv \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >/dev/null

# the ring flops power up random
for seed in 1 2; do
  "$build/Vtest_clocks_tb" +verilator+rand+reset+2 +verilator+seed+$seed
done
