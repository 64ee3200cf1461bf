"""Failing cases of slvt_share.py, on hand-written instance lists."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import slvt_share  # noqa: E402

CASES = HERE / "cases"


def rows(case):
    return [line.split() for line in (CASES / case).read_text().splitlines()]


class SlvtShare(unittest.TestCase):
    def test_counts_leave_physical_cells_apart(self):
        counts = slvt_share.count(rows("slvt_slice_instances.txt"))
        self.assertEqual((counts["logic"], counts["logic_slvt"]), (10, 4))
        self.assertEqual((counts["physical"], counts["physical_slvt"], counts["macros"]), (10, 6, 2))

    def test_slice_over_limit_fails(self):
        results = {"cmt_slice": slvt_share.count(rows("slvt_slice_instances.txt")),
                   "cmt": slvt_share.count(rows("slvt_top_instances.txt"))}
        verdict, lines, misses, engine = slvt_share.judge(results, estimate=False)
        self.assertEqual(verdict, "FAIL")
        self.assertEqual(misses, ["cmt_slice: 40.0% SLVT, limit 35%"])
        self.assertEqual(engine["logic"], 10 + 8 * 10)

    def test_estimate_is_no_pass(self):
        results = {"cmt_slice": slvt_share.count(rows("slvt_top_instances.txt")),
                   "cmt": slvt_share.count(rows("slvt_top_instances.txt"))}
        verdict, _, misses, _ = slvt_share.judge(results, estimate=True)
        self.assertEqual((verdict, misses), ("ESTIMATE", []))

    def test_unknown_master_fails(self):
        with self.assertRaises(slvt_share.Failure):
            slvt_share.count(rows("slvt_unknown_master.txt"))

    def test_missing_database_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, str(HERE / "slvt_share.py"), "--odb", "cmt_slice",
                                     str(Path(folder) / "none.odb"), "--out", folder], capture_output=True, text=True)
            self.assertEqual(result.returncode, 1)
            self.assertIn("no database", result.stderr)


if __name__ == "__main__":
    unittest.main()
