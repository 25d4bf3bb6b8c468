#!/usr/bin/env bash
# usage: run.sh LEVEL NETLIST [BANK_NETLIST]
# the slice's netlist holds the banks as black boxes, so the bank's netlist is read beside it
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?usage: run.sh acl_bank|acl_slice NETLIST [BANK_NETLIST]}
netlist=${2:?usage: run.sh acl_bank|acl_slice NETLIST [BANK_NETLIST]}
work=${FOUR_STATE_BUILD:-$root/build/four_state}/$level
mkdir -p "$work"

fail() {
  echo "four state FAILED: $*"
  exit 1
}

case $level in
  acl_bank)
    sources=("$netlist" "$root/macros/fakeram7_64x256.sv")
    defines=()
    ;;
  acl_slice)
    bank_netlist=${3:-$root/build/acl_bank/6_final.v}
    sources=("$netlist" "$bank_netlist" "$root"/macros/*.sv)
    defines=(-DLEVEL_SLICE)
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for source in "${sources[@]}"; do
  test -f "$source" || fail "no $source"
done

"$root/tests/scan_shift/kit_cells.sh" "$work/cells.v" || fail "no cell models"

# the RTL itself cannot be used, because Icarus stops on an internal assertion while reading
# rtl/acl_bank.sv
iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$work/bench.vvp" \
  "$root/tests/four_state/four_state_tb.sv" "${sources[@]}" "$work/cells.v" > "$work/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/build.log" | tail -n 20; fail "bench did not build"; }

vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1 || { tail -n 20 "$work/run.log"; fail "vvp stopped"; }
grep -E '^(unknown|rst_n|four state)' "$work/run.log" || true
grep -qx 'four state passed' "$work/run.log"
