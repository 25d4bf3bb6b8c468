#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/tests/flat_timing/flat_timing.tcl

usage() {
  cat <<EOF
usage: $0 [options] TOP_SLOW.spef TOP_FAST.spef BANK_SLOW.spef BANK_FAST.spef
       $0 --no-spef [options]
  --top FILE        top netlist (build/acl_slice/6_final.v)
  --bank FILE       bank netlist (build/acl_bank/6_final.v)
  --out DIR         reports and logs (build/flat_sta/run)
  --constraints DIR folder of acl_slice_<mode>.sdc (constraints)
  --modes LIST      modes (func shift capture)
  --corners LIST    corners (slow fast)
  --no-spef         no parasitics, so no sign-off figure
  --ideal-clocks    ideal clocks, for a netlist without a clock tree; needs --no-spef
EOF
  exit 2
}

top=$root/build/acl_slice/6_final.v
bank=$root/build/acl_bank/6_final.v
out=$root/build/flat_sta/run
constraints=$root/constraints
modes="func shift capture"
corners="slow fast"
spef=1
propagated=1
spefs=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --bank) bank=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --constraints) constraints=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --no-spef) spef=0; shift ;;
    --ideal-clocks) propagated=0; shift ;;
    -h|--help) usage ;;
    -*) echo "unknown option $1"; usage ;;
    *) spefs+=("$1"); shift ;;
  esac
done

for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) echo "FAIL: corner $corner is neither slow nor fast"; exit 2 ;;
  esac
done

# parasitics by corner
declare -A top_spef bank_spef
if [ $spef -eq 1 ]; then
  [ ${#spefs[@]} -eq 4 ] || { echo "FAIL: four SPEF files are needed, ${#spefs[@]} given"; usage; }
  [ $propagated -eq 1 ] || { echo "FAIL: --ideal-clocks needs --no-spef"; exit 2; }
  top_spef=([slow]=${spefs[0]} [fast]=${spefs[1]})
  bank_spef=([slow]=${spefs[2]} [fast]=${spefs[3]})
  for path in "${spefs[@]}"; do
    [ -s "$path" ] || { echo "FAIL: missing SPEF $path"; exit 1; }
  done
else
  [ ${#spefs[@]} -eq 0 ] || { echo "FAIL: SPEF files given with --no-spef"; exit 2; }
  top_spef=([slow]= [fast]=)
  bank_spef=([slow]= [fast]=)
fi

for path in "$top" "$bank"; do
  [ -s "$path" ] || { echo "FAIL: missing netlist $path"; exit 1; }
done
command -v sta > /dev/null || { echo "FAIL: sta is not on PATH"; exit 1; }

# one session for each mode and corner
# generated clock latencies mix corners when several are loaded, and the constraints' reference
# pins can't be unset between modes, so each session holds one mode at one corner
mkdir -p "$out"
status=0
summary=$out/summary.txt
printf '%-8s %-5s %8s %8s %8s %8s %8s %8s  %s\n' mode corner setup across inside \
  hold across inside result > "$summary"
for corner in $corners; do
  for mode in $modes; do
    log=$out/${mode}_$corner.log
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$top FLAT_BANK_NETLIST=$bank \
      FLAT_TOP_SPEF=${top_spef[$corner]} FLAT_BANK_SPEF=${bank_spef[$corner]} \
      FLAT_SDC=$constraints/acl_slice_$mode.sdc FLAT_PROPAGATED=$propagated \
      FLAT_REPORT=$out/${mode}_$corner.rpt THREADS=2 \
      sta -no_init -no_splash -threads 2 -exit "$script" > "$log" 2>&1
    code=$?
    result=$(grep '^RESULT ' "$log" | tail -n 1)
    figures=$(grep '^FIGURES ' "$log" | tail -n 1 | cut -d' ' -f4-)
    if [ $code -ne 0 ] || [ "$(echo "$result" | cut -d' ' -f4)" != pass ]; then
      status=1
      verdict=fail
    else
      verdict=pass
    fi
    [ -n "$figures" ] || figures="- - - - - -"
    printf '%-8s %-5s %8s %8s %8s %8s %8s %8s  %s\n' "$mode" "$corner" $figures "$verdict" >> "$summary"
    echo "$mode $corner: $verdict in $((SECONDS - start)) s, rc $code, $log"
    grep '^PROBLEM ' "$log" | head -n 5 | cut -c 1-300
  done
done

if [ $spef -eq 0 ]; then
  echo "no parasitics: these figures are not sign-off figures" >> "$summary"
fi
echo
cat "$summary"
if [ $status -eq 0 ]; then
  echo "PASS: flat timing, every mode and corner"
else
  echo "FAIL: flat timing, see $out"
fi
exit $status
