#!/usr/bin/env python3

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "floorplan_bad")

# Each planted fault and the words that must report it
EXPECTED = {
    "outline sized at 47%": "fill 46.9% of the core, target 53.0%",
    "u_bank_s1_b1 in R0": "macro u_bank_s1_b1.u_sram.u_macro: orientation N, planned S",
    "cell in a macro halo": "1 cells inside a macro halo",
    "channel without a soft blockage": "has no soft blockage",
    "ring pin on the south edge": "pin ring_in_valid is on the south side, planned north",
    "bump column without VSS": "bump column at 125 um has M9 straps of ['VDD']",
    "signals routed up to M8": "signal routing is not bounded at M7",
    "flop without a scan twin": "1 flops have no scan twin",
}


def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
         "--def", os.path.join(CASE, "layout.def"),
         "--outline", os.path.join(CASE, "outline.txt"),
         "--settings", os.path.join(CASE, "place.tcl"),
         "--makefile", os.path.join(ROOT, "Makefile")],
        capture_output=True, text=True, cwd=ROOT)
    print(result.stdout + result.stderr)
    assert result.returncode == 1, "the check passed a layout with planted faults"
    missed = [fault for fault, words in EXPECTED.items() if words not in result.stdout]
    assert not missed, f"faults not reported: {missed}"


if __name__ == "__main__":
    test_bad_floorplan_fails()
    print("test_check_floorplan: PASS")
