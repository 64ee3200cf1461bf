#!/usr/bin/env python3
"""The reset check must pass the hand-written good netlists and fail the damaged ones."""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "reset_check.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(level, netlist):
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, CHECK, level, netlist, "--out", folder],
                                cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


class Top(unittest.TestCase):
    def test_plain_synchronizers_pass(self):
        code, output = run_check("cmt", os.path.join(CASES, "reset_top_good.v"))
        self.assertEqual(code, 0, output)
        self.assertIn("rst_core_n: synchronizer core_sync_stage1, core_sync_stage2 on clk_core", output)
        self.assertIn("rst_cfg_n: synchronizer cfg_sync_stage1, cfg_sync_stage2 on clk_cfg", output)

    def test_asynchronous_clear_fails(self):
        code, output = run_check("cmt", os.path.join(CASES, "reset_top_async.v"))
        self.assertEqual(code, 1, output)
        self.assertIn("rst_core_n drives 1 load(s), expected the data pin of one synchronizer flop: OR2x2_ASAP7_75t_R core_scan_clear pin A", output)
        self.assertIn("rst_core_n reaches asynchronous DFFASRHQNx1_ASAP7_75t_L core_sync_stage1 pin RESETN", output)
        self.assertIn("rst_core_n reaches asynchronous DFFASRHQNx1_ASAP7_75t_L core_sync_stage2 pin RESETN", output)

    def test_second_load_fails(self):
        code, output = run_check("cmt", os.path.join(CASES, "reset_top_fanout.v"))
        self.assertEqual(code, 1, output)
        self.assertIn("rst_cfg_n drives 2 load(s)", output)

    def test_wrong_clock_fails(self):
        code, output = run_check("cmt", os.path.join(CASES, "reset_top_clock.v"))
        self.assertEqual(code, 1, output)
        self.assertIn("rst_cfg_n: first synchronizer flop cfg_sync_stage1 is clocked by clk_core, expected clk_cfg", output)


class Slice(unittest.TestCase):
    def test_registered_reset_passes(self):
        code, output = run_check("cmt_slice", os.path.join(CASES, "reset_slice_good.v"))
        self.assertEqual(code, 0, output)

    def test_gated_register_fails(self):
        code, output = run_check("cmt_slice", os.path.join(CASES, "reset_slice_gated.v"))
        self.assertEqual(code, 1, output)
        self.assertIn("rst_core_n reaches DFFHQNx1_ASAP7_75t_L register pin D, which is clocked through clock gate entry_gate", output)


class Inputs(unittest.TestCase):
    def test_missing_netlist_fails(self):
        code, output = run_check("cmt", os.path.join(CASES, "reset_none.v"))
        self.assertEqual(code, 1, output)
        self.assertIn("cannot run", output)

    def test_wrong_module_fails(self):
        code, output = run_check("cmt_slice", os.path.join(CASES, "reset_top_good.v"))
        self.assertEqual(code, 1, output)
        self.assertIn("has no module cmt_slice", output)


if __name__ == "__main__":
    unittest.main()
