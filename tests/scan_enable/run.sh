#!/usr/bin/env bash
# builds the scan-enable bench in a temporary folder and runs it; the exit status is the result
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps \
  --top-module scan_enable_tb --Mdir "$work" \
  "$root/tests/scan_enable/scan_enable_tb.sv" "$root"/rtl/*.sv "$root"/macros/*.sv \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$work/build.txt" 2>&1 || { tail -40 "$work/build.txt"; exit 1; }

"$work/Vscan_enable_tb" "+seed=${1:-1}"
