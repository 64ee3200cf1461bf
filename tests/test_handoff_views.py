#!/usr/bin/env python3
"""Failing and passing cases of handoff_views.py, as edits of the views in tests/cases/handoff_views."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tests", "handoff_views.py")
CASE = os.path.join(ROOT, "tests", "cases", "handoff_views")
NAME = "counter"


def edit(folder, file, pattern, replacement):
    path = os.path.join(folder, file)
    with open(path) as handle:
        text, count = re.subn(pattern, replacement, handle.read(), flags=re.S)
    if count == 0:
        raise AssertionError(f"{pattern!r} is not in {file}")
    with open(path, "w") as handle:
        handle.write(text)


def run(edits=(), remove=(), empty=(), replace_by_folder=()):
    """Run the check on a copy of the good case with some views edited, removed, emptied or made folders."""
    with tempfile.TemporaryDirectory() as work:
        folder = os.path.join(work, "views")
        shutil.copytree(CASE, folder)
        for file, pattern, replacement in edits:
            edit(folder, file, pattern, replacement)
        for file in remove:
            os.remove(os.path.join(folder, file))
        for file in empty:
            open(os.path.join(folder, file), "w").close()
        for file in replace_by_folder:
            os.remove(os.path.join(folder, file))
            os.mkdir(os.path.join(folder, file))
        result = subprocess.run([sys.executable, SCRIPT, folder, NAME], capture_output=True, text=True, timeout=60)
        output = result.stdout.replace(folder + os.sep, "").replace(folder, "FOLDER")
    return result.returncode, output


class Case(unittest.TestCase):
    def assertFails(self, message, *edits, **changes):
        code, output = run(edits, **changes)
        self.assertEqual(code, 1, output)
        self.assertIn(message, output)
        self.assertTrue(output.endswith("handoff_views FOLDER: FAIL\n"), output)


class Views(Case):
    def test_good_case(self):
        code, output = run()
        self.assertEqual(code, 0, output)
        self.assertIn("netlist: 6 ports, 3 outputs", output)
        self.assertIn("counter_typ.lib: 3 clk_core outputs, clock-to-output at the smallest load median 88.8 ps, "
                      "87.0 to 96.4 ps", output)
        self.assertIn("liberty: fast < typ < slow on all 3 clk_core outputs", output)
        self.assertIn("lef: 8 pins, 4.32 x 2.16 um", output)
        self.assertNotIn("FAIL", output)
        self.assertTrue(output.endswith("handoff_views FOLDER: PASS\n"), output)

    def test_port_missing_from_liberty(self):
        self.assertFails("counter_typ.lib: 1 ports missing, e.g. ['enable']",
                         ("counter_typ.lib", r'    pin\("enable"\) \{.*?\n    \}\n', ""))

    def test_lef_pin_on_wrong_layer(self):
        self.assertFails("lef: 1 pins on another layer than the pin table, e.g. ['count[1]']",
                         ("counter.lef", r"(PIN count\[1\].*?LAYER) M5", r"\1 M4"))

    def test_corners_out_of_order(self):
        self.assertFails("liberty: 1 of 3 outputs not fast < typ < slow, e.g. ['count[0]']",
                         ("counter_typ.lib", r'values\("88\.80000', 'values("121.00000'))

    def test_missing_spef(self):
        self.assertFails("cannot read counter_fast.spef", remove=["counter_fast.spef"])

    def test_no_clock_arcs(self):
        self.assertFails("counter_slow.lib: no clk_core output arcs",
                         ("counter_slow.lib", "rising_edge", "falling_edge"))

    def test_arc_missing_in_one_corner(self):
        self.assertFails("liberty: the outputs with a clk_core arc differ between corners",
                         ("counter_fast.lib", r'(pin\("done"\).*?)rising_edge', r"\1falling_edge"))

    def test_netlist_without_module(self):
        self.assertFails("counter.v: no module counter", ("counter.v", r"module counter \(", "module count_unit ("))

    def test_netlist_without_end(self):
        self.assertFails("counter.v: module counter has no endmodule", ("counter.v", r"endmodule", ""))

    def test_unreadable_netlist(self):
        self.assertFails("cannot read counter.v", ("counter.v", r"wire _0_;", "wire _0_; // \u00b5"))

    def test_unparsable_liberty(self):
        self.assertFails("counter_typ.lib: group library(counter_typ) is not closed", ("counter_typ.lib", r"\}\n$", ""))


class OtherFaults(Case):
    def test_unreadable_lef(self):
        self.assertFails("cannot read counter.lef", replace_by_folder=["counter.lef"])

    def test_empty_sdc(self):
        self.assertFails("counter_func.sdc is empty", empty=["counter_func.sdc"])

    def test_empty_gds(self):
        self.assertFails("counter.gds is missing or empty", empty=["counter.gds"])

    # Message, view, pattern, replacement
    EDITS = [
        ("counter.v: the header of counter lists other ports than it declares",
         "counter.v", r"    done,", "    done,\n    busy,"),
        ("counter.v: module counter declares no ports",
         "counter.v", r"input clk_core;.*output \[1:0\] count;", ""),

        ("counter_slow.lib: line 81: cannot read '\"'",
         "counter_slow.lib", r'"120\.70000,124\.90000,132\.60000"', '"120.70000,124.90000,132.60000'),
        ("counter_slow.lib: line 4: attribute time_unit has no value, or no ';' after it",
         "counter_slow.lib", r'"1ps";', ";"),
        ("counter_slow.lib: line 5: attribute nom_temperature has no value, or no ';' after it",
         "counter_slow.lib", r"100\.0;", "100.0 nom_voltage : 0.63;"),
        ("counter_slow.lib: line 2: unexpected ';'",
         "counter_slow.lib", "table_lookup;", "table_lookup;;"),
        ("counter_slow.lib: line 20: the arguments of cell are not closed",
         "counter_slow.lib", r'"counter"\)', '"counter"'),
        ("counter_slow.lib: line 3: capacitive_load_unit(...) is followed by neither",
         "counter_slow.lib", r"\(1,fF\);", "(1,fF)"),
        ("counter_slow.lib: line 23: clock is neither an attribute nor a group",
         "counter_slow.lib", "clock :", "clock"),
        ("counter_fast.lib: no single library group",
         "counter_fast.lib", r"^library", "group"),
        ("counter_slow.lib: line 88: a brace closes no group",
         "counter_slow.lib", r"\}\n$", "}\n}\n"),

        ("library ['counter_slow'] is not counter_typ",
         "counter_typ.lib", "counter_typ", "counter_slow"),
        ("counter_fast.lib: no single cell counter",
         "counter_fast.lib", r'cell \("counter"\)', 'cell ("count_unit")'),
        ("counter_typ.lib: done cell_rise(template_2): no such table template",
         "counter_typ.lib", r'(pin\("done"\).*?)cell_rise\(template_1\)', r"\1cell_rise(template_2)"),
        ("counter_typ.lib: count[1]: the clk_core arc has 0 cell_rise tables",
         "counter_typ.lib", r'(pin\("count\[1\]"\).*?)cell_rise', r"\1cell_fall"),
        ("the table is not over total_output_net_capacitance alone",
         "counter_slow.lib", "total_output_net_capacitance", "input_net_transition"),
        ("done cell_rise(template_1): 3 loads against 2 values",
         "counter_slow.lib", r'"131\.20000,135\.40000,', '"131.20000,'),
        ("done cell_rise(template_1): not a list of numbers",
         "counter_slow.lib", r'"131\.20000', '"131.2.0000'),
        ("counter_typ.lib: count[0] has more than one clk_core arc",
         "counter_typ.lib", r'(pin\("count\[0\]"\) \{.*?)(      timing\(\) \{.*?\n      \}\n)', r"\1\2\2"),
        ("counter_fast.lib: 1 pins of another direction than the port, e.g. ['done']",
         "counter_fast.lib", r'(pin\("done"\) \{\s*direction :) output', r"\1 input"),
        ("counter_slow.lib: 1 pins that are no port, e.g. ['busy']",
         "counter_slow.lib", r'(    pin\("rst_core_n"\))', r'    pin("busy") {\n      direction : input;\n    }\n\1'),

        ("counter.lef: no MACRO counter",
         "counter.lef", r"END counter", "END count_unit"),
        ("counter.lef: MACRO counter has no SIZE",
         "counter.lef", r"  SIZE [^\n]*\n", ""),
        ("counter.lef: PIN done has no DIRECTION or no LAYER",
         "counter.lef", r"(PIN done.*?)LAYER M5 ;", r"\1"),
        ("counter.lef: 8 PIN statements, but 7 end by name",
         "counter.lef", r"END enable", "END"),
        ("counter.lef: no supply pin VSS",
         "counter.lef", r"  PIN VSS.*?END VSS\n", ""),
        ("lef: 1 pins of another direction than the port, e.g. ['count[0]']",
         "counter.lef", r"(PIN count\[0\]\s*DIRECTION) OUTPUT", r"\1 INPUT"),
        ("lef: 1 ports missing, e.g. ['done']",
         "counter.lef", r"  PIN done.*?END done\n", ""),

        ("pin table: 1 ports not in it, 0 pins that are no port, e.g. ['done']",
         "counter_pins.csv", r"done,[^\n]*\n", ""),
        ("counter_pins.csv: no pin and layer columns",
         "counter_pins.csv", r",layer,", ",metal,"),
        ("counter_pins.csv: no rows, or a row without pin or layer",
         "counter_pins.csv", r",M3,", ",,"),

        ("counter_typ.spef: *DESIGN is cmt, not counter",
         "counter_typ.spef", r'"counter"', '"cmt"'),
        ("counter_slow.spef: no SPEF header with *DESIGN",
         "counter_slow.spef", r"\*DESIGN", "*DESIGN_FLOW"),
        ("counter_shift.sdc: current_design is cmt_slice, not counter",
         "counter_shift.sdc", "current_design counter", "current_design cmt_slice"),
        ("counter_func.sdc: no current_design",
         "counter_func.sdc", r"current_design counter\n", ""),
    ]

    def test_each_edit_fails(self):
        for message, file, pattern, replacement in self.EDITS:
            with self.subTest(message):
                self.assertFails(message, (file, pattern, replacement))


if __name__ == "__main__":
    unittest.main()
