#!/usr/bin/env python3
"""Fail on negative placed slack that signoff/pending does not list.

usage: check_slack.py LEVEL REPORT [REPORT ...]
A report line 'worst slack max V' (ps) gives the figure. A negative figure
passes only with a pending row whose key is place_slack_LEVEL.
"""
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def worst_slack(reports):
    found = []
    for report in reports:
        text = Path(report).read_text()
        found += [float(value) for value in re.findall(r"^worst slack max (\S+)", text, re.M)]
    if not found:
        raise SystemExit(f"check_slack: no 'worst slack max' line in {' '.join(reports)}")
    return min(found)


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    level, reports = argv[1], argv[2:]
    slack = worst_slack(reports)
    key = f"place_slack_{level}"
    listed = key in pending_keys(Path("signoff/pending"))
    print(f"{level}: worst placed setup slack {slack:.1f} ps")
    if slack < 0 and not listed:
        print(f"FAIL {key}: negative slack not listed in signoff/pending")
        return 1
    if slack >= 0 and listed:
        print(f"FAIL {key}: listed in signoff/pending but the slack is met; remove the row")
        return 1
    print(f"PASS {key}" + (" (listed as pending)" if listed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
