"""Failing cases of clock_skew.py, on hand-written clock arrivals of two slices."""

import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import clock_skew  # noqa: E402

CASES = HERE / "cases"
ROUTED = {"clocks": "propagated", "estimate": False, "tree": True, "clock_sinks": 6}


def judged(case, session=ROUTED):
    sinks = clock_skew.read_sinks(CASES / case)
    figures, problems = clock_skew.measure(sinks, session, slices_expected=2, srams_expected=2)
    return (figures, problems) + clock_skew.judge(figures, problems, session)


class ClockSkew(unittest.TestCase):
    def test_tight_tree_passes(self):
        figures, problems, verdict, misses, _ = judged("clock_skew_tight.tsv")
        self.assertEqual((verdict, problems, misses), ("PASS", [], []))
        self.assertAlmostEqual(figures["skew_ps"], 72.2)

    def test_wide_skew_fails(self):
        figures, _, verdict, misses, _ = judged("clock_skew_wide.tsv")
        self.assertEqual(verdict, "FAIL")
        self.assertAlmostEqual(figures["skew_ps"], 142.2)
        self.assertEqual(figures["worst_pair"][1], "u_cmd_merge.chain[3]$_DFFE_PP_/CLK")
        self.assertTrue(misses[0].startswith("skew"))

    def test_placed_design_is_no_pass(self):
        session = dict(ROUTED, estimate=True, tree=False)
        _, _, verdict, _, _ = judged("clock_skew_tight.tsv", session)
        self.assertEqual(verdict, "ESTIMATE")

    def test_missing_slice_fails(self):
        sinks = clock_skew.read_sinks(CASES / "clock_skew_tight.tsv")
        _, problems = clock_skew.measure(sinks, ROUTED, slices_expected=8, srams_expected=2)
        self.assertIn("clock pins in 2 slices, expected 8", problems)

    def test_garbled_line_fails(self):
        with self.assertRaises(clock_skew.Failure):
            clock_skew.read_sinks(CASES / "clock_skew_garbled.tsv")

    def test_command_fails_without_session(self):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, str(HERE / "clock_skew.py"), "--session", folder,
                                     "--out", str(Path(folder) / "out")], capture_output=True, text=True)
            self.assertEqual(result.returncode, 1)
            self.assertIn("no flat timing session", result.stderr)

    def test_command_fails_on_the_full_counts(self):
        with tempfile.TemporaryDirectory() as folder:
            session = Path(folder)
            (session / "summary.json").write_text(json.dumps(ROUTED))
            (session / "clock_pins.tsv").write_text((CASES / "clock_skew_tight.tsv").read_text())
            result = subprocess.run([sys.executable, str(HERE / "clock_skew.py"), "--session", folder,
                                     "--out", str(session / "out")], capture_output=True, text=True)
            self.assertEqual(result.returncode, 1)
            self.assertIn("expected 8", result.stdout)


if __name__ == "__main__":
    unittest.main()
