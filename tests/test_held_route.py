#!/usr/bin/env python3
"""The held route check (tests/held_route_check.tcl) on the small routed case: it passes on
flow/lib/held_route.tcl as it stands, and fails on two damaged copies of it: one that starts the
detailed router with no net to route (it stops with DRT-0626) and one that prepares another pass
for violations near no signal wire."""

import os
import subprocess
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY = ROOT / "flow" / "lib" / "held_route.tcl"
WORK = ROOT / "build" / "tests" / "held_route_variants"

# Each damaged copy turns one guard's condition into {0}
NO_NET_GUARD = "if {[lindex $holding 2] == 0} {"
NEAR_GUARD = "if {[llength $cleared] == 0} {"


def check(library=None):
    env = dict(os.environ)
    args = ["make", "--no-print-directory", "held-route-check"]
    if library is not None:
        args.append(f"HELD_ROUTE_TCL={library}")
    result = subprocess.run(args, cwd=ROOT, env=env, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def damaged(name, guard):
    text = LIBRARY.read_text()
    if guard not in text:
        raise AssertionError(f"the guard to damage for {name} is not in {LIBRARY}")
    WORK.mkdir(parents=True, exist_ok=True)
    path = WORK / f"{name}.tcl"
    path.write_text(text.replace(guard, "if {0} {"))
    return path


class HeldRoute(unittest.TestCase):
    def test_library_passes(self):
        code, text = check()
        self.assertEqual(code, 0, text)
        self.assertIn("held route check: case 1 (no net to route) passed", text)
        self.assertIn("held route check: PASS", text)

    def test_router_started_with_no_net(self):
        code, text = check(damaged("no_net_guard_removed", NO_NET_GUARD))
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL: case 1, no net to route", text)
        self.assertIn("DRT-0626", text)

    def test_pass_with_no_net_near(self):
        code, text = check(damaged("near_guard_removed", NEAR_GUARD))
        self.assertNotEqual(code, 0, text)
        self.assertIn("FAIL: case 3: another pass was prepared", text)


if __name__ == "__main__":
    unittest.main(verbosity=2)
