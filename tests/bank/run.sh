#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl="$root/rtl/acl_bank.sv $root/rtl/bank_stage.sv $root/rtl/bank_tail.sv $root/rtl/stage_ram.sv $root/rtl/clock_gate.sv $root/macros/fakeram7_64x256.sv"

verilator --lint-only -Wall --timescale 1ns/1ps --top-module acl_bank \
  "$root/tests/bank/kit_cells.vlt" $rtl -v "$cells"

# the bench is small, so an unoptimized build is faster end to end
build=${BANK_BUILD:-$root/build/bank/bench}
mkdir -p "$build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 0 \
  --Mdir "$build" --top-module bank_tb \
  "$root/tests/bank/bank_tb.sv" $rtl -v "$cells" >/dev/null

"$build/Vbank_tb"
