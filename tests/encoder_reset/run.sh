#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ENCODER_RESET_BUILD:-$root/build/encoder_reset/bench}
mkdir -p "$build"

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build" --top-module encoder_reset_tb \
  "$root/tests/encoder_reset/encoder_reset_tb.sv" \
  "$root/rtl/range_encoder.sv" "$root/rtl/encoder_engine.sv" "$root/rtl/begin_ram.sv" \
  "$root/macros/fakeram7_256x32.sv" >/dev/null

# flops power up random, so the first reset also clears whatever the pointers came up with
for seed in 1 2; do
  "$build/Vencoder_reset_tb" +verilator+rand+reset+2 +verilator+seed+$seed
done
