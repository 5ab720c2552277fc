"""The flat-timing check against signoff/pending, on made-up summaries."""
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_flat_timing.py"
CLOCK = "clock {mode} {corner} top input registers: 10 registers, 1.0 to 2.0 ps, mean 1.5 ps, skew 1.0 ps\n"


def run(slacks, pending="", drop=None, clock=True):
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        (root / "signoff").mkdir()
        (root / "signoff" / "pending").write_text(pending)
        (root / "flat").mkdir()
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                if drop == (mode, corner):
                    continue
                setup, hold = slacks.get((mode, corner), (5.0, 3.0))
                text = f"flat {mode} {corner} worst slack max {setup}\nflat {mode} {corner} worst slack min {hold}\n"
                if clock:
                    text += CLOCK.format(mode=mode, corner=corner)
                (root / "flat" / f"{mode}_{corner}.summary.txt").write_text(text)
        return subprocess.run([sys.executable, str(SCRIPT), "flat"], cwd=root,
                              capture_output=True, text=True).returncode


class CheckFlatTimingTest(unittest.TestCase):

    def test_met(self):
        self.assertEqual(run({}), 0)

    def test_hold_miss_unlisted(self):
        self.assertEqual(run({("func", "ff"): (5.0, -2.0)}), 1)

    def test_hold_miss_listed(self):
        self.assertEqual(run({("func", "ff"): (5.0, -2.0)}, "flat_func_ff_hold  -2 ps\n"), 0)

    def test_listed_but_met(self):
        self.assertEqual(run({}, "flat_shift_ss_setup  old\n"), 1)

    def test_session_missing(self):
        self.assertEqual(run({}, drop=("shift", "ff")), 1)

    def test_no_clock_report(self):
        self.assertEqual(run({}, clock=False), 1)

    def test_unparsed_figure(self):
        self.assertEqual(run({("func", "ss"): ("nan", 1.0)}), 1)


if __name__ == "__main__":
    unittest.main()
