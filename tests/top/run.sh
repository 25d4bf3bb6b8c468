#!/usr/bin/env bash
# builds the smoke bench in a temporary folder and runs it; the exit status is the result
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

verilator --binary --timing -j 2 --output-split 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module acl_slice_smoke --Mdir "$work" \
  "$root/tests/top/acl_slice_smoke.sv" "$root"/rtl/*.sv "$root"/macros/*.sv \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$work/build.txt" 2>&1 || { tail -40 "$work/build.txt"; exit 1; }

"$work/Vacl_slice_smoke"
