#!/usr/bin/env python3
"""Fail on flat-timing misses that signoff/pending does not list.

usage: check_flat_timing.py FOLDER
FOLDER holds MODE_CORNER.summary.txt for func and shift at ss and ff. Each must give
'worst slack max' (setup) and 'worst slack min' (hold) in ps, and the clock lines of the
port registers. A negative slack passes only with a pending row flat_MODE_CORNER_KIND
(KIND setup or hold); a listed row whose slack is met fails too.
"""
import re
import sys
from pathlib import Path

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("ss", "ff")]
KINDS = {"max": "setup", "min": "hold"}


def pending_keys(path):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("#")}


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__)
    folder = Path(argv[1])
    listed = pending_keys(Path("signoff/pending"))
    failures = 0
    for mode, corner in SESSIONS:
        path = folder / f"{mode}_{corner}.summary.txt"
        if not path.exists():
            print(f"FAIL flat {mode} {corner}: {path} is missing")
            failures += 1
            continue
        text = path.read_text()
        if not re.search(r"^clock .* registers: \d+ registers", text, re.M):
            print(f"FAIL flat {mode} {corner}: no clock report of the port registers")
            failures += 1
        for kind, name in KINDS.items():
            found = re.search(rf"^flat {mode} {corner} worst slack {kind} (-?\d+(?:\.\d+)?)$", text, re.M)
            key = f"flat_{mode}_{corner}_{name}"
            try:
                slack = float(found.group(1))
            except (AttributeError, ValueError):
                print(f"FAIL {key}: no figure in {path}")
                failures += 1
                continue
            pending = key in listed
            if slack < 0 and not pending:
                print(f"FAIL {key}: {slack:.1f} ps, not listed in signoff/pending")
                failures += 1
            elif slack >= 0 and pending:
                print(f"FAIL {key}: {slack:.1f} ps is met but listed in signoff/pending")
                failures += 1
            else:
                print(f"PASS {key}: {slack:.1f} ps" + (" (listed as pending)" if pending else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
