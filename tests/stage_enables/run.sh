#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build=${STAGE_ENABLES_BUILD:-$root/build/stage_enables/bench}
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 0 \
  --Mdir "$build" --top-module stage_enables_tb \
  "$root/tests/stage_enables/stage_enables_tb.sv" \
  "$root/rtl/acl_bank.sv" "$root/rtl/bank_stage.sv" "$root/rtl/bank_tail.sv" "$root/rtl/stage_ram.sv" \
  "$root/rtl/clock_gate.sv" "$root/macros/fakeram7_64x256.sv" -v "$cells" >/dev/null

for seed in 1 2; do
  "$build/Vstage_enables_tb" +verilator+rand+reset+2 +verilator+seed+$seed
done
