#!/usr/bin/env python3
"""The four-state reset simulation must fail on RTL that leaves a ready output unreset."""

import os
import re
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "xprop_sim.py")
WORK = os.path.join(ROOT, "build", "checks", "xprop", "faults")


def copy_sources(name):
    tree = os.path.join(WORK, name)
    if os.path.isdir(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    for folder in ("designs", "rtl", "models"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder))
    return tree


def run_check(tree):
    result = subprocess.run([sys.executable, CHECK, "--root", tree, "--out", os.path.join(tree, "work")],
                            cwd=ROOT, capture_output=True, text=True, timeout=1200)
    return result.returncode, result.stdout


class Faults(unittest.TestCase):
    def test_ready_without_reset_fails(self):
        tree = copy_sources("ready_reset")
        path = os.path.join(tree, "rtl", "top", "cmt_ingress.sv")
        with open(path) as source:
            text = source.read()
        pattern = re.compile(r"^\s*host_req_ready\s*<=\s*1'b0\s*;\s*\n", re.M)
        self.assertEqual(len(pattern.findall(text)), 1, "the reset assignment of host_req_ready was not found once")
        with open(path, "w") as source:
            source.write(pattern.sub("", text))
        code, output = run_check(tree)
        self.assertEqual(code, 1, output)
        self.assertRegex(output, r"host_req_ready is x at clk_(core|cfg) edge")

    def test_missing_source_fails(self):
        tree = copy_sources("missing_source")
        os.remove(os.path.join(tree, "rtl", "top", "cmt_ingress.sv"))
        code, output = run_check(tree)
        self.assertEqual(code, 1, output)
        self.assertIn("cannot run", output)


if __name__ == "__main__":
    unittest.main()
