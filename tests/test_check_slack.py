"""The slack check against signoff/pending, on made-up reports."""
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_slack.py"


def run(report_text, pending_text):
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        (root / "signoff").mkdir()
        if pending_text is not None:
            (root / "signoff" / "pending").write_text(pending_text)
        report = root / "slack.txt"
        report.write_text(report_text)
        return subprocess.run([sys.executable, str(SCRIPT), "route_sdd_engine", str(report)], cwd=root,
                              capture_output=True, text=True).returncode


class CheckSlackTest(unittest.TestCase):

    def test_met(self):
        self.assertEqual(run("worst slack max 2.5\nworst slack min 1.0\n", ""), 0)

    def test_setup_unlisted(self):
        self.assertEqual(run("worst slack max -3.0\nworst slack min 1.0\n", "other_key  a reason\n"), 1)

    def test_hold_unlisted(self):
        self.assertEqual(run("worst slack max 3.0\nworst slack min -1.0\n", ""), 1)

    def test_negative_listed(self):
        self.assertEqual(run("worst slack max -3.0\nworst slack min 1.0\n", "route_sdd_engine_setup  -3 ps\n"), 0)

    def test_listed_but_met(self):
        self.assertEqual(run("worst slack max 1.0\nworst slack min 1.0\n", "route_sdd_engine_setup  -3 ps\n"), 1)

    def test_no_hold_figure(self):
        self.assertNotEqual(run("worst slack max 1.0\n", ""), 0)

    def test_no_figure(self):
        self.assertNotEqual(run("nothing here\n", ""), 0)


if __name__ == "__main__":
    unittest.main()
