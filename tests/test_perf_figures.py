"""Failing cases of perf_figures.py, from hand-written bench logs."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE / "cases"
SCRIPT = HERE / "perf_figures.py"


class PerfFigures(unittest.TestCase):
    def run_with(self, latency, workload):
        with tempfile.TemporaryDirectory() as folder:
            logs = Path(folder) / "logs"
            logs.mkdir()
            if latency:
                shutil.copy(CASES / latency, logs / "run.test=latency,seed=1.log")
            if workload:
                shutil.copy(CASES / workload, logs / "run.test=workload,seed=1.log")
            result = subprocess.run([sys.executable, str(SCRIPT), "--logs", str(logs), "--out", str(Path(folder) / "out")],
                                    capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

    def test_good_logs_pass(self):
        status, output = self.run_with("perf_latency_good.log", "perf_workload_good.log")
        self.assertEqual(status, 0, output)
        self.assertIn("1.125 G/s", output)

    def test_missing_figure_fails(self):
        status, output = self.run_with("perf_latency_no_figure.log", "perf_workload_good.log")
        self.assertEqual(status, 1)
        self.assertIn("FIGURE hit_latency_cycles", output)

    def test_latency_over_limit_fails(self):
        status, output = self.run_with("perf_latency_slow.log", "perf_workload_good.log")
        self.assertEqual(status, 1)
        self.assertIn("miss: hit latency 15 cycles", output)

    def test_throughput_under_link_fails(self):
        status, output = self.run_with("perf_latency_good.log", "perf_workload_low.log")
        self.assertEqual(status, 1)
        self.assertIn("under the link's 1 G lines/s", output)

    def test_failed_run_fails(self):
        status, output = self.run_with("perf_latency_good.log", "perf_workload_short.log")
        self.assertEqual(status, 1)
        self.assertIn("did not pass", output)

    def test_missing_log_fails(self):
        status, output = self.run_with("perf_latency_good.log", None)
        self.assertEqual(status, 1)
        self.assertIn("no log of the workload run", output)


if __name__ == "__main__":
    unittest.main()
