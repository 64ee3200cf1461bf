#!/usr/bin/env python3
"""Failing and passing cases of ir_sum.py, on the report files in tests/cases/ir_sum."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "tests" / "ir_sum.py"
CASES = ROOT / "tests" / "cases" / "ir_sum"


def run(slice_case, top_case):
    with tempfile.TemporaryDirectory() as out:
        result = subprocess.run([sys.executable, SCRIPT, "--slice", CASES / slice_case, "--top", CASES / top_case,
                                 "--out", out], capture_output=True, text=True)
    return result.returncode, result.stdout


class IrSum(unittest.TestCase):
    def test_within_budget(self):
        code, text = run("pass_slice", "pass_top")
        self.assertEqual(code, 0, text)
        self.assertRegex(text, r"VDD +0.73 +1.85 +2.58")

    def test_over_budget(self):
        code, text = run("pass_slice", "over_top")
        self.assertEqual(code, 1, text)
        self.assertIn("VDD 3.13% over 3.0%", text)

    def test_missing_rail(self):
        code, text = run("no_vss", "pass_top")
        self.assertEqual(code, 1, text)
        self.assertIn("no ir item for VSS", text)

    def test_unparsed_item(self):
        code, text = run("garbled", "pass_top")
        self.assertEqual(code, 1, text)
        self.assertIn("no drop in percent", text)

    def test_check_not_run(self):
        code, text = run("pass_slice", "not_run")
        self.assertEqual(code, 1, text)
        self.assertIn("did not run to a result", text)

    def test_missing_report(self):
        code, text = run("pass_slice", "absent")
        self.assertEqual(code, 1, text)
        self.assertIn("cannot read", text)


if __name__ == "__main__":
    unittest.main()
