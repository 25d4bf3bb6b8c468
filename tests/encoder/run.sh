#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ENCODER_BUILD:-$root/build/encoder/bench}
mkdir -p "$build"

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build" --top-module encoder_tb \
  "$root/tests/encoder/encoder_tb.sv" \
  "$root/rtl/range_encoder.sv" "$root/rtl/encoder_engine.sv" "$root/rtl/begin_ram.sv" \
  "$root/macros/fakeram7_256x32.sv" >/dev/null

# flops and macro contents power up random, so the first reset also drains a queue of garbage
for seed in 1 2 3; do
  "$build/Vencoder_tb" +verilator+rand+reset+2 +verilator+seed+$seed
done
