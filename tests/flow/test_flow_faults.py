#!/usr/bin/env python3

import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, os.environ.get("FLOW_BUILD", "build/flow"))
PLACED = os.path.join(BUILD, "3_place.odb")
FAULTS = os.path.join(BUILD, "faults")


def openroad(script, **settings):
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       NUM_CORES=os.environ.get("NUM_CORES", "2"), REPORTS_DIR=FAULTS, **settings)
    result = subprocess.run(["openroad", "-no_init", "-exit", script], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output[-3000:])
    return result.returncode, output


def planted(name, commands):
    """A copy of the placed database with one fault, made by the Tcl commands given."""
    script = os.path.join(FAULTS, f"{name}.tcl")
    database = os.path.join(FAULTS, f"{name}.odb")
    with open(script, "w") as handle:
        handle.write("source flow/setup.tcl\nread_db $::env(IN)\nset block [ord::get_db_block]\n")
        handle.write(commands)
        handle.write("\nwrite_db $::env(OUT)\n")
    status, output = openroad(script, IN=PLACED, OUT=database)
    assert status == 0, f"planting {name} failed"
    return database


def constraints(name, edit):
    """A copy of the functional constraints with one fault."""
    with open(os.path.join(ROOT, "constraints", "rsb_func.sdc")) as handle:
        text = edit(handle.read())
    path = os.path.join(FAULTS, f"{name}.sdc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


@pytest.fixture(autouse=True)
def placed_database():
    if not os.path.exists(PLACED):
        pytest.fail(f"{PLACED} is missing: run make place first")
    os.makedirs(FAULTS, exist_ok=True)


# CONSTRAINTS
def test_unconstrained_endpoint_fails():
    sdc = constraints("no_output_delay", lambda text: re.sub(r"^set_output_delay .*\n", "", text, flags=re.M))
    status, output = openroad("flow/report.tcl", IN=PLACED, MODE="func", SDC=sdc,
                              OUT=os.path.join(FAULTS, "no_output_delay.rpt"))
    assert status != 0
    assert "unconstrained or unclocked in func" in output and "det_valid" in output


def test_unmatched_constraint_fails():
    sdc = constraints("unmatched", lambda text: text + "set_false_path -hold -from [get_ports core_reset_n]\n")
    status, output = openroad("flow/report.tcl", IN=PLACED, MODE="func", SDC=sdc,
                              OUT=os.path.join(FAULTS, "unmatched.rpt"))
    assert status != 0
    assert "core_reset_n" in output and "not found" in output


# PLACEMENT
def test_illegal_macro_fails():
    # One sample macro slides 20 um west, onto its neighbour.
    database = planted("macro_overlap", """
set macro [lindex [lmap inst [$block getInsts] {
  if {[string match u_bank_s0_b1.*u_macro [$inst getName]]} {set inst} else continue
}] 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - 20 * [$block getDbUnitsPerMicron]}] $y
$macro setPlacementStatus LOCKED
""")
    status, output = openroad("flow/check_place.tcl", IN=database, OUT=os.path.join(FAULTS, "macro_overlap.txt"))
    assert status != 0
    assert "u_bank_s0_b1" in output


def test_unconnected_supply_fails():
    # One standard cell loses its VDD pin's connection.
    database = planted("floating_vdd", """
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match *_ASAP7_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "disconnected VDD of [$inst getName]"
    break
  }
}
""")
    status, output = openroad("flow/check_place.tcl", IN=database, OUT=os.path.join(FAULTS, "floating_vdd.txt"))
    assert status != 0
    assert "1 supply pins are unconnected" in output
