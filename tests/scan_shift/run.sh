#!/usr/bin/env bash
# usage: run.sh LEVEL NETLIST [BANK_NETLIST]
# chain files default to build/<level>/scan_chains.txt, and CHAINS and BANK_CHAINS override them
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?usage: run.sh acl_bank|acl_slice NETLIST [BANK_NETLIST]}
netlist=${2:?usage: run.sh acl_bank|acl_slice NETLIST [BANK_NETLIST]}
work=${SCAN_SHIFT_BUILD:-$root/build/scan_shift}/$level
mkdir -p "$work"

fail() {
  echo "scan shift FAILED: $*"
  exit 1
}

case $level in
  acl_bank)
    chains=${CHAINS:-$root/build/acl_bank/scan_chains.txt}
    python3 "$root/tests/scan_shift/make_bench.py" acl_bank "$netlist" "$chains" "$work/chains.svh" \
      || fail "no bench from $chains"
    sources=("$netlist" "$root/macros/fakeram7_64x256.sv")
    defines=()
    ;;
  acl_slice)
    bank_netlist=${3:-$root/build/acl_bank/6_final.v}
    chains=${CHAINS:-$root/build/acl_slice/scan_chains.txt}
    bank_chains=${BANK_CHAINS:-$root/build/acl_bank/scan_chains.txt}
    python3 "$root/tests/scan_shift/make_bench.py" acl_slice "$netlist" "$chains" "$work/chains.svh" \
      --bank-netlist "$bank_netlist" --bank-chains "$bank_chains" || fail "no bench from $chains"
    sources=("$netlist" "$bank_netlist" "$root"/macros/*.sv)
    defines=(-DLEVEL_SLICE)
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

"$root/tests/scan_shift/kit_cells.sh" "$work/cells.v" || fail "no cell models"

# the kit's models have edge paths with ifnone, which Icarus reports and skips
iverilog -g2012 "${defines[@]}" -I "$work" -s scan_shift_tb -o "$work/bench.vvp" \
  "$root/tests/scan_shift/scan_shift_tb.sv" "${sources[@]}" "$work/cells.v" > "$work/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/build.log" | tail -n 20; fail "bench did not build"; }

vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1 || { tail -n 20 "$work/run.log"; fail "vvp stopped"; }
grep -E '^(mismatch|scan shift)' "$work/run.log" || true
grep -qx 'scan shift passed' "$work/run.log"
