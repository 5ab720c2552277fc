#!/usr/bin/env python3
"""Fail on negative slack of a stage that signoff/pending does not list.

usage: check_slack.py KEY REPORT [REPORT ...]
Reports give 'worst slack max V' (setup) and 'worst slack min V' (hold) in ps; both must be
there. A negative figure passes only with a pending row KEY_setup or KEY_hold, and a listed
row whose slack is met fails too.
"""
import re
import sys
from pathlib import Path

KINDS = {"max": "setup", "min": "hold"}


def pending_keys(path):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def worst(reports, kind):
    found = []
    for report in reports:
        text = Path(report).read_text()
        found += [float(value) for value in re.findall(rf"^worst slack {kind} (-?\d+(?:\.\d+)?)$", text, re.M)]
    if not found:
        raise SystemExit(f"check_slack: no 'worst slack {kind}' line in {' '.join(reports)}")
    return min(found)


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    prefix, reports = argv[1], argv[2:]
    listed = pending_keys(Path("signoff/pending"))
    failures = 0
    for kind, name in KINDS.items():
        slack = worst(reports, kind)
        key = f"{prefix}_{name}"
        pending = key in listed
        print(f"{prefix}: worst {name} slack {slack:.1f} ps")
        if slack < 0 and not pending:
            print(f"FAIL {key}: negative slack not listed in signoff/pending")
            failures += 1
        elif slack >= 0 and pending:
            print(f"FAIL {key}: listed in signoff/pending but the slack is met; remove the row")
            failures += 1
        else:
            print(f"PASS {key}" + (" (listed as pending)" if pending else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
