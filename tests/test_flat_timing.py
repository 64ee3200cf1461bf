"""Failing cases of flat_timing.py: session logs, crossing reports and verdicts written by hand."""

import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import flat_timing  # noqa: E402

CASES = HERE / "cases"
LOG = (CASES / "flat_timing_session.log").read_text().replace("FLAT boundary_pins",
                                                               "FLAT floating_drivers 0\nFLAT boundary_pins")


ANNOTATED = "Found 0 unannotated drivers.\nFound 0 partially unannotated drivers.\n"

# A slice's output buffer whose port net has no parasitics at either level, and a top driver whose network lacks
# the load inside a slice
UNANNOTATED = ("Found 1 unannotated drivers.\n"
               " gen_slice\\[3\\].u_slice/output412/Y\n"
               "Found 1 partially unannotated drivers.\n"
               " _67932_/Y\n"
               "  gen_slice\\[0\\].u_slice/input68/A\n")


# Two dummy loads of a slice's tree, whose outputs drive no net
DUMMY_LOADS = ("Found 2 unannotated drivers.\n"
               " gen_slice\\[0\\].u_slice/clkload0/Y\n"
               " gen_slice\\[0\\].u_slice/clkload1/Y\n"
               "Found 0 partially unannotated drivers.\n")
FLOATING = "gen_slice\\[0\\].u_slice/clkload0/Y\ngen_slice\\[0\\].u_slice/clkload1/Y\n"


def session_folder(folder, annotation=ANNOTATED, floating=""):
    for delay in ("max", "min"):
        shutil.copy(CASES / "flat_timing_crossing.json", Path(folder) / f"crossing_{delay}.json")
    (Path(folder) / "annotation.rpt").write_text(annotation)
    (Path(folder) / "floating.rpt").write_text(floating)
    return Path(folder)


def unannotated_log():
    return LOG.replace("Found 0 unannotated", "Found 1 unannotated").replace("Found 0 partially", "Found 1 partially")


def dummy_load_log(floating=2):
    return LOG.replace("Found 0 unannotated", "Found 2 unannotated").replace(
        "FLAT floating_drivers 0", f"FLAT floating_drivers {floating}")


def summary(setup, hold, estimate=False):
    crossing = [{"slack_ps": 10.0, "start": "a", "end": "b", "kind": "slice to top"}]
    return {"wns_setup_ps": setup, "tns_setup_ps": min(setup, 0), "wns_hold_ps": hold, "tns_hold_ps": min(hold, 0),
            "crossing_setup": crossing, "crossing_hold": crossing, "mode": "func", "corner": "slow",
            "stage": "final", "parasitics": "extracted", "estimate": estimate, "clocks": "propagated"}


def judge(folder, summaries):
    for (mode, corner), item in summaries.items():
        path = Path(folder) / f"{mode}_{corner}"
        path.mkdir()
        (path / "summary.json").write_text(json.dumps(dict(item, mode=mode, corner=corner)))
    result = subprocess.run([sys.executable, str(HERE / "flat_timing.py"), "judge", "--out", folder],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


ALL = [(mode, corner) for mode in flat_timing.MODES for corner in flat_timing.CORNERS]


class SessionLog(unittest.TestCase):
    def test_good_log_is_read(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = flat_timing.parse_session(LOG, session_folder(folder))
        self.assertEqual((figures["wns_setup_ps"], figures["wns_hold_ps"]), (12.4, 3.1))
        self.assertEqual([path["kind"] for path in figures["crossing_setup"]], ["slice to top", "top to slice"])

    def test_missing_hold_fails(self):
        log = LOG.replace("worst slack min 3.10\n", "")
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(log, session_folder(folder))

    def test_missing_slice_fails(self):
        log = LOG.replace("FLAT slice gen_slice[7].u_slice cmt_slice\n", "")
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(log, session_folder(folder))

    def test_black_box_fails(self):
        log = "Warning 198: cmt.v line 9, module cmt_slice not found. Creating black box for x.\n" + LOG
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(log, session_folder(folder))

    def test_session_cut_short_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(LOG.replace("FLAT done\n", ""), session_folder(folder))

    def test_unannotated_driver_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = flat_timing.parse_session(unannotated_log(), session_folder(folder, UNANNOTATED))
            self.assertEqual(figures["unannotated_by_level"], {"slice": 1})
            self.assertEqual(figures["partially_unannotated_by_level"], {"top": 1})
            with self.assertRaises(flat_timing.Failure) as raised:
                flat_timing.require_annotation(figures, Path(folder))
        self.assertIn("output412/Y", str(raised.exception))

    def test_dummy_loads_without_a_net_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            figures = flat_timing.parse_session(dummy_load_log(), session_folder(folder, DUMMY_LOADS, FLOATING))
            flat_timing.require_annotation(figures, Path(folder))
        self.assertEqual((figures["unannotated_drivers"], figures["floating_drivers"]), (0, 2))

    def test_dummy_load_left_out_of_the_floating_list_fails(self):
        floating = FLOATING.splitlines()[0] + "\n"
        with tempfile.TemporaryDirectory() as folder:
            figures = flat_timing.parse_session(dummy_load_log(1), session_folder(folder, DUMMY_LOADS, floating))
            with self.assertRaises(flat_timing.Failure):
                flat_timing.require_annotation(figures, Path(folder))

    def test_floating_count_disagreeing_with_log_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(dummy_load_log(1), session_folder(folder, DUMMY_LOADS, FLOATING))

    def test_floating_driver_missing_from_annotation_report_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(LOG.replace("FLAT floating_drivers 0", "FLAT floating_drivers 1"),
                                      session_folder(folder, ANNOTATED, "u_top/clkload9/Y\n"))

    def test_missing_floating_count_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(LOG.replace("FLAT floating_drivers 0\n", ""), session_folder(folder))

    def test_annotation_report_disagreeing_with_log_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(LOG, session_folder(folder, UNANNOTATED))

    def test_missing_annotation_report_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            session_folder(folder)
            (Path(folder) / "annotation.rpt").unlink()
            with self.assertRaises(flat_timing.Failure):
                flat_timing.parse_session(LOG, Path(folder))

    def test_garbled_annotation_report_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            flat_timing.parse_session(LOG, session_folder(folder, ANNOTATED + "Error: out of memory\n"))

    def test_empty_crossing_report_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "crossing_max.json"
            path.write_text('{"checks": [\n]\n}\n')
            with self.assertRaises(flat_timing.Failure):
                flat_timing.crossing_paths(path)

    def test_warning_ahead_of_report_is_read(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "crossing_max.json"
            path.write_text('Warning 1010: No common period was found between clocks clk_core and clk_cfg.\n'
                            '{"checks": [\n{"startpoint": "a", "endpoint": "gen_slice[0].u_slice/x", "slack": 1e-11}\n]\n}\n')
            self.assertEqual(len(flat_timing.crossing_paths(path)), 1)

    def test_other_line_ahead_of_report_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "crossing_max.json"
            path.write_text('Error: something went wrong\n{"checks": []}\n')
            with self.assertRaises(flat_timing.Failure):
                flat_timing.crossing_paths(path)


class Verdict(unittest.TestCase):
    def test_all_met_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = judge(folder, {key: summary(5.0, 2.0) for key in ALL})
        self.assertEqual(status, 0, output)

    def test_negative_hold_fails(self):
        sessions = {key: summary(5.0, 2.0) for key in ALL}
        sessions[("func", "fast")] = summary(5.0, -4.3)
        with tempfile.TemporaryDirectory() as folder:
            status, output = judge(folder, sessions)
        self.assertEqual(status, 1)
        self.assertIn("miss: hold at func_fast", output)

    def test_estimate_is_no_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = judge(folder, {key: summary(5.0, 2.0, estimate=True) for key in ALL})
        self.assertEqual(status, 2)
        self.assertIn("flat_timing ESTIMATE", output)

    def test_missing_session_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            status, output = judge(folder, {key: summary(5.0, 2.0) for key in ALL[:3]})
        self.assertEqual(status, 1)
        self.assertIn("no result for shift at fast", output)


class Inputs(unittest.TestCase):
    def run_script(self, *extra):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, str(HERE / "flat_timing.py"), "run", "--out", folder, *extra],
                                    capture_output=True, text=True)
        return result.returncode, result.stderr

    def test_placed_without_spef_flag_fails(self):
        status, error = self.run_script("--stage", "place")
        self.assertEqual(status, 1)
        self.assertIn("pass --no-spef", error)

    def test_missing_netlist_fails(self):
        status, error = self.run_script("--top-netlist", "/nonexistent/cmt.v", "--top-spef", "/nonexistent/cmt.spef")
        self.assertEqual(status, 1)
        self.assertIn("no netlist for cmt", error)

    def test_missing_tool_fails(self):
        with tempfile.TemporaryDirectory() as folder, self.assertRaises(flat_timing.Failure):
            script = Path(folder) / "empty.tcl"
            script.write_text("")
            flat_timing.run_tool(["no-such-sta"], script, Path(folder) / "log", 10)


if __name__ == "__main__":
    unittest.main()
