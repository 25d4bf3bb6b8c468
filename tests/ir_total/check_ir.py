"""Static drop at 1.25 times workload power, from the sign-off drop figures of the slice and a bank.

Run as: python3 tests/ir_total/check_ir.py BANK_REPORT SLICE_REPORT
where each report is the report.json of a sign-off run of that level on the same workload.
The top grid's drop and a bank grid's drop add at the bank's cells, and a static drop scales with
current, so the sum of the two worst drops at workload power, times 1.25, is held to 3%.
"""

import json
import sys

SCALE = 1.25
LIMIT_PCT = 3.0


def drop(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SystemExit(f"FAIL  {path}: no ir check in the run")
    figure = check.get("figures", {}).get("ir_drop_pct")
    if figure is None or not isinstance(figure.get("value"), (int, float)):
        raise SystemExit(f"FAIL  {path}: the ir check gave no ir_drop_pct ({check.get('status')})")
    return report.get("name", path), figure["value"]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_ir.py BANK_REPORT SLICE_REPORT")
    bank_name, bank_pct = drop(sys.argv[1])
    slice_name, slice_pct = drop(sys.argv[2])
    total = SCALE * (bank_pct + slice_pct)
    passed = total <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  drop at {SCALE} times workload power: "
          f"{total:.2f}% ({slice_name} {slice_pct:.2f}% + {bank_name} {bank_pct:.2f}%, limit {LIMIT_PCT}%)")
    sys.exit(0 if passed else 1)


main()
