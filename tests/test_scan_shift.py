#!/usr/bin/env python3
"""The scan shift check must fail on a damaged chain report and on a slice netlist with broken chains."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tests"))
import scan_shift  # noqa: E402

CHECK = os.path.join(ROOT, "tests", "scan_shift.py")
SLICE_RESULTS = os.path.join(ROOT, "build", "cmt_slice", "results")
SLICE_REPORT = os.path.join(ROOT, "build", "cmt_slice", "reports", "scan_chains.txt")
WORK = os.path.join(ROOT, "build", "checks", "scan_shift", "damaged")

# The routed database once it exists, the placed one before
SLICE_DATABASE = os.environ.get("SCAN_SHIFT_SLICE_DATABASE") or next(
    (os.path.join(SLICE_RESULTS, name) for name in ("6_final.odb", "3_place.odb")
     if os.path.isfile(os.path.join(SLICE_RESULTS, name))), os.path.join(SLICE_RESULTS, "6_final.odb"))


def write_report(chains):
    report = tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False)
    for index, clock, flops in chains:
        report.write("chain %d %s %d scan_in[%d] -> scan_out[%d]\n" % (index, clock, len(flops), index, index))
        for flop in flops:
            report.write("  %s\n" % flop)
    report.close()
    return report.name


def scan_input(text, flop):
    """Span of the SI connection of one flop in an OpenROAD netlist."""
    start = re.search(r"(?m)^\s*\S+\s+\\?%s\s+\(" % re.escape(flop), text)
    if not start:
        raise AssertionError("flop %s not in the netlist" % flop)
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end + 2)
    if not pin:
        raise AssertionError("flop %s has no SI connection" % flop)
    return pin.start(1), pin.end(1)


class Report(unittest.TestCase):
    def test_missing_long_and_misclocked_chains_fail(self):
        flops = ["flop_%d" % number for number in range(10)]
        chains = {index: (index, "clk_core", flops) for index in range(32) if index != 4}
        chains[7] = (7, "clk_core", ["flop_%d" % number for number in range(300)])
        chains[9] = (9, "clk_cfg", flops)
        path = write_report(chains.values())
        try:
            failures, kept = scan_shift.check_contract("cmt_slice", scan_shift.read_chains(path))
        finally:
            os.remove(path)
        self.assertIn("chain 4: missing from the chain report", failures)
        self.assertIn("chain 7: 300 flops, more than 299", failures)
        self.assertIn("chain 9: clocked by clk_cfg, expected clk_core", failures)
        self.assertEqual(len(failures), 3)

    def test_unparsed_line_fails(self):
        path = write_report([(0, "clk_core", ["flop_a"])])
        with open(path, "a") as report:
            report.write("chain 1 clk_core 2 scan_in[1] -> scan_out[1] extra\n")
        try:
            with self.assertRaises(scan_shift.CheckError):
                scan_shift.read_chains(path)
        finally:
            os.remove(path)

    def test_missing_database_fails(self):
        result = subprocess.run([sys.executable, CHECK, "cmt_slice", os.path.join(WORK, "none.odb"),
                                 "--out", os.path.join(WORK, "none")],
                                cwd=ROOT, capture_output=True, text=True, timeout=300)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("cannot run", result.stdout)


class Netlist(unittest.TestCase):
    def test_swapped_and_broken_chains_fail(self):
        os.makedirs(WORK, exist_ok=True)
        chains = scan_shift.read_chains(SLICE_REPORT)
        netlist = scan_shift.netlist_from(SLICE_DATABASE, WORK, "cmt_slice_good")
        with open(netlist) as source:
            text = source.read()

        # Chain 3: two neighbours swap their scan inputs, so one flop drops out.
        # Chain 7: one flop's scan input is tied low.
        swapped = chains[3][3]
        first, second = scan_input(text, swapped[20]), scan_input(text, swapped[21])
        broken = scan_input(text, chains[7][3][50])
        edits = sorted([(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]]), (broken, "1'b0")], reverse=True)
        for (start, end), replacement in edits:
            text = text[:start] + replacement + text[end:]
        damaged = os.path.join(WORK, "cmt_slice_damaged.v")
        with open(damaged, "w") as output:
            output.write(text)

        result = subprocess.run([sys.executable, CHECK, "cmt_slice", damaged, "--chains", SLICE_REPORT,
                                 "--out", os.path.join(WORK, "run")],
                                cwd=ROOT, capture_output=True, text=True, timeout=1800)
        output = result.stdout
        self.assertEqual(result.returncode, 1, output)
        length = chains[3][2]
        self.assertIn("chain 3 (clk_core, %d flops): shifts inverted after %d cycles, expected %d" % (length, length - 1, length), output)
        self.assertRegex(output, r"chain 7 \(clk_core, \d+ flops\): does not flush")
        self.assertNotIn("chain 0 ", output)
        self.assertIn("SCAN SHIFT cmt_slice FAIL", output)


if __name__ == "__main__":
    unittest.main()
