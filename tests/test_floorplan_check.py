#!/usr/bin/env python3
"""The floorplan check must fail on settings that break a target."""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "floorplan_check.py")

# The settings alone decide these cases, so no database is read.
NO_DATABASE = os.path.join(tempfile.gettempdir(), "floorplan_check_none.odb")


def run_check(*args):
    command = [sys.executable, CHECK, "--odb", NO_DATABASE] + list(args)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


class RoutingLayer(unittest.TestCase):
    def test_wrong_layer_fails(self):
        code, output = run_check("cmt_slice", "--config", "tests/cases/floorplan_wrong_layer.mk", "--pending", os.devnull)
        self.assertNotEqual(code, 0)
        self.assertIn("FAIL cmt_slice/layers: MAX_ROUTING_LAYER is M7, target M6", output)

    def test_flow_layer_passes(self):
        code, output = run_check("cmt_slice", "--pending", os.devnull)
        self.assertIn("cmt_slice/layers: MAX_ROUTING_LAYER is M6, target M6", output)
        self.assertNotIn("FAIL cmt_slice/layers: MAX_ROUTING_LAYER", output)


class Pending(unittest.TestCase):
    def test_row_over_passing_item_fails(self):
        with tempfile.NamedTemporaryFile("w", suffix=".pending") as pending:
            pending.write("floorplan_check/cmt_slice/layers  listed although it passes\n")
            pending.flush()
            code, output = run_check("cmt_slice", "--pending", pending.name)
        self.assertNotEqual(code, 0)
        self.assertIn("listed as pending, but passes", output)


if __name__ == "__main__":
    unittest.main()
