#!/bin/sh
# usage: kit_cells.sh OUTPUT
set -eu

cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
out=${1:?usage: kit_cells.sh OUTPUT}

models=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v)
test "$(echo "$models" | wc -l)" -eq 5 || { echo "expected five RVT model files in $cells" >&2; exit 1; }

# the kit ships RVT models only, and the other voltages differ only in their suffix
# sequential outputs get 10 ps, so that no flop can take its neighbour's new state in the same
# time step, whatever order the simulator gives the zero-delay clock buffers
for vt in R L SL; do
  for model in $models "$cells/empty.v"; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$model"
  done
done > "$out"

delayed=$(grep -c 'buf #0.01' "$out")
test "$delayed" -gt 0 || { echo "no flop outputs found to delay in $out" >&2; exit 1; }
