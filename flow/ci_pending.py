#!/usr/bin/env python3
# ============================================================================
# ci_pending.py : project check against the open items
# ============================================================================
"""Pass a project check whose only failures are listed in signoff/pending.

    ci_pending.py PENDING PREFIX LOG STATUS

The check prints one 'PASS' or 'FAIL' line per item, with the item's name in
columns 8 to 41, and closes with 'PASSED' or 'FAILED' and its count of
failures. Its item 'die area' is listed under the key PREFIX/die_area, and
the row gives the figure and its cause. A row whose item passes or does not
exist fails too, so that it is removed once it is met.
"""

import re
import sys


def item_key(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def listed_rows(path, prefix):
    rows = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            if words[0].startswith(prefix + "/"):
                rows[words[0][len(prefix) + 1:]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    pending, prefix, log, status_file = sys.argv[1:5]
    rows = listed_rows(pending, prefix)
    with open(status_file) as stream:
        status = stream.read().strip()

    items = {}
    closing = None
    errors = []
    with open(log) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith(("PASS ", "FAIL ")):
                items[item_key(line[7:41])] = line
            elif re.match(r"^(PASSED|FAILED) \S+: \d+ checks failed$", line):
                closing = line
            elif line.startswith("[ERROR"):
                errors.append(line)

    faults = []
    if closing is None:
        faults.append("the check did not finish (no closing line)")
    elif int(closing.split(": ")[1].split()[0]) != sum(v.startswith("FAIL") for v in items.values()):
        faults.append(f"closing line '{closing}' disagrees with the items")
    if not items:
        faults.append("no item was checked")
    faults += errors
    if (status == "0") == any(v.startswith("FAIL") for v in items.values()):
        faults.append(f"exit status {status} disagrees with the items")

    for key, line in sorted(items.items()):
        if not line.startswith("FAIL"):
            continue
        if key in rows:
            print(f"listed {prefix}/{key}: {' '.join(line.split()[1:])}")
        else:
            faults.append(f"unlisted miss {prefix}/{key}: {' '.join(line.split()[1:])}")
    for key in sorted(rows):
        if key not in items:
            faults.append(f"row {prefix}/{key} names no item of the check")
        elif items[key].startswith("PASS"):
            faults.append(f"row {prefix}/{key} is met: remove it")

    for fault in faults:
        print(f"FAIL   {fault}")
    if not faults:
        print(f"PASS   {prefix}: every miss is listed in {pending}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
