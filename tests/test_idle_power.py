"""Failing cases of idle_power.py: activity from a hand-written dump, name mapping and the verdict."""

import argparse
import contextlib
import io
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import idle_power  # noqa: E402

DUMP = HERE / "cases" / "idle_power_small.vcd"
WINDOW = (1000, 3000)
PORTS = ["clk_core", "host_req_valid", "host_req_tag"]
CELLS = [
    ("u_ingress.count[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "QN"),
    ("u_ingress.count[1]$_DFF_P_", "DFFHQx4_ASAP7_75t_L", "Q"),
    ("u_ingress.slot[0][1]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", "QN"),
    ("_123_", "SDFHx1_ASAP7_75t_L", "QN"),
    ("u_gate.u_cell", "ICGx1_ASAP7_75t_R", "GCLK"),
]


def power(top, slices):
    parts = lambda value: {"internal": value, "switching": 0.0, "leakage": 0.0}  # noqa: E731
    return {"engine": parts(top + sum(slices)), "top": parts(top),
            "slices": {f"gen_slice[{index}].u_slice": parts(value) for index, value in enumerate(slices)},
            "slice_sum": parts(sum(slices)), "window_ps": [0, 1], "annotated_register_pins": 100,
            "unmatched_registers": 0, "port_bits": 10}


class Activity(unittest.TestCase):
    def test_window_counts(self):
        pins, ports, unmatched = idle_power.map_activity(CELLS, PORTS, DUMP, WINDOW)
        self.assertEqual(ports["clk_core"], (4, 1000))
        self.assertEqual(ports["host_req_valid"], (1, 2000))
        self.assertEqual(ports["host_req_tag[1]"], (1, 1000))
        # count[0] is high over the whole window, so its QN is low throughout.
        self.assertEqual(pins["u_ingress.count[0]$_DFF_P_/QN"], (0, 0))
        self.assertEqual(pins["u_ingress.count[1]$_DFF_P_/Q"], (1, 1000))
        self.assertEqual(pins["u_ingress.slot[0][1]$_DFFE_PP_/QN"], (1, 1000))
        self.assertEqual(unmatched, ["_123_", "u_gate.u_cell"])

    def test_array_forms(self):
        variables, _ = idle_power.read_header(DUMP)
        key = "power_top.tb.dut.u_ingress.slot"
        code_1 = variables[key + "[1]"][0]
        self.assertEqual(idle_power.locate(key, [5], variables, (5, 5)), (code_1, 1))
        self.assertEqual(idle_power.locate(key, [0, 5], variables, (0, 7)), (code_1, 1))
        self.assertIsNone(idle_power.locate(key, [0, 9], variables, (0, 9)))

    def test_window_past_the_dump_fails(self):
        with self.assertRaises(idle_power.Failure):
            idle_power.map_activity(CELLS, PORTS, DUMP, (1000, 9000))

    def test_port_missing_from_dump_fails(self):
        with self.assertRaises(idle_power.Failure):
            idle_power.map_activity(CELLS, PORTS + ["reg_req"], DUMP, WINDOW)

    def test_unknown_run_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(idle_power.Failure):
            idle_power.simulate(Path(folder) / "bench", "nonexistent", Path(folder))


class Verdict(unittest.TestCase):
    def judge(self, idle, full, unmatched=0):
        with tempfile.TemporaryDirectory() as folder:
            args = argparse.Namespace(stage="final", no_spef=False, out=Path(folder))
            results = {"idle": idle, "workload": full}
            results["idle"]["unmatched_registers"] = unmatched
            cells = [("x", "SDFHx1_ASAP7_75t_L", "QN")] * 1000
            with contextlib.redirect_stdout(io.StringIO()):
                return idle_power.report(args, results, cells)

    def test_gated_slices_pass(self):
        self.assertEqual(self.judge(power(0.5, [0.1] * 8), power(10.0, [8.0] * 8)), 0)

    def test_ungated_top_fails(self):
        self.assertEqual(self.judge(power(4.0, [0.1] * 8), power(10.0, [8.0] * 8)), 1)

    def test_unmatched_registers_fail(self):
        self.assertEqual(self.judge(power(0.5, [0.1] * 8), power(10.0, [8.0] * 8), unmatched=200), 1)


class Inputs(unittest.TestCase):
    def test_top_results_without_netlist_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            results = Path(folder) / "results"
            results.mkdir()
            result = subprocess.run([sys.executable, str(HERE / "idle_power.py"), "--top-results", str(results),
                                     "--out", str(Path(folder) / "out"), "--skip-sim"],
                                    capture_output=True, text=True, timeout=300)
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn(f"no netlist for cmt: {results / '6_final.v'}", result.stderr)


if __name__ == "__main__":
    unittest.main()
