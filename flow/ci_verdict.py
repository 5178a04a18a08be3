#!/usr/bin/env python3
# ============================================================================
# ci_verdict.py : verdict of a partial sign-off run
# ============================================================================
"""Pass when a sign-off run under --only or --early ended SIGNOFF PARTIAL
with exit 0 and every named check passed.

    ci_verdict.py OUT CHECK...

OUT is the run's --out folder, with its output in OUT.log and its exit
status in OUT.status.
"""

import json
import sys


def main():
    out, wanted = sys.argv[1], sys.argv[2:]
    faults = []

    with open(out + ".status") as stream:
        status = stream.read().strip()
    if status != "0":
        faults.append(f"exit status {status}")

    with open(out + ".log") as stream:
        lines = [line.strip() for line in stream if line.strip()]
    last = lines[-1] if lines else "(no output)"
    if not last.startswith("SIGNOFF PARTIAL"):
        faults.append(f"last line is '{last}'")

    with open(out + "/report.json") as stream:
        report = json.load(stream)
    if report.get("verdict") != "PARTIAL":
        faults.append(f"report.json verdict is {report.get('verdict')}")
    checks = report.get("checks", {})
    for name, check in sorted(checks.items()):
        if check.get("status") not in ("pass", "n/a"):
            faults.append(f"check {name} is {check.get('status')}")
    for name in wanted:
        status = checks.get(name, {}).get("status", "not run")
        if status != "pass":
            faults.append(f"check {name} is {status}, not pass")

    for fault in faults:
        print(f"FAIL   {out}: {fault}")
    if not faults:
        print(f"PASS   {out}: SIGNOFF PARTIAL, {', '.join(wanted)} passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
