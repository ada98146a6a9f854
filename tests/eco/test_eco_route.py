#!/usr/bin/env python3

import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "eco")
LANES = 48


def small_netlist():
    """Lanes of buffer, NAND with the next lane, flop and inverter, between ports"""
    ports = ", ".join(f"in{lane}, out{lane}" for lane in range(LANES))
    lines = [f"module tiny (clk, {ports});", "  input clk;"]
    for lane in range(LANES):
        lines += [f"  input in{lane};", f"  output out{lane};", f"  wire a{lane}, n{lane}, q{lane};"]
    for lane in range(LANES):
        after = (lane + 1) % LANES
        lines += [f"  BUFx2_ASAP7_75t_R buf{lane} (.A(in{lane}), .Y(a{lane}));",
                  f"  NAND2x1_ASAP7_75t_R nand{lane} (.A(a{lane}), .B(a{after}), .Y(n{lane}));",
                  f"  DFFHQNx1_ASAP7_75t_R flop{lane} (.CLK(clk), .D(n{lane}), .QN(q{lane}));",
                  f"  INVx2_ASAP7_75t_R inv{lane} (.A(q{lane}), .Y(out{lane}));"]
    return "\n".join(lines + ["endmodule", ""])


class Block:
    """A test folder that runs the flow's scripts on a small routed block. Its flow folder is the project's, and its
    constraints clock the small block."""

    def __init__(self, folder):
        self.folder = folder
        self.reports = os.path.join(folder, "reports")
        os.makedirs(self.reports, exist_ok=True)
        os.makedirs(os.path.join(folder, "constraints"), exist_ok=True)
        if not os.path.islink(os.path.join(folder, "flow")):
            os.symlink(os.path.join(ROOT, "flow"), os.path.join(folder, "flow"))
        with open(os.path.join(folder, "constraints", "rsb_func.sdc"), "w") as handle:
            handle.write("create_clock -name clk -period 500 [get_ports clk]\n")
        with open(os.path.join(folder, "tiny.v"), "w") as handle:
            handle.write(small_netlist())
        self.routed = self.path("routed.odb")
        status, output = self.openroad(os.path.join(HERE, "tiny_block.tcl"), OUT=self.routed)
        assert status == 0, "the small block did not route"

    def path(self, name):
        return os.path.join(self.folder, name)

    def openroad(self, script, **settings):
        environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           NUM_CORES=os.environ.get("NUM_CORES", "2"), REPORTS_DIR=self.reports, **settings)
        result = subprocess.run(["openroad", "-no_init", "-exit", script], cwd=self.folder, env=environment,
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        print(output[-4000:])
        return result.returncode, output

    def planted(self, name, commands):
        """A copy of the routed block with one fault, made by the Tcl commands given."""
        script = self.path(f"{name}_planted.tcl")
        database = self.path(f"{name}_planted.odb")
        with open(script, "w") as handle:
            handle.write("read_db $::env(IN)\nset block [ord::get_db_block]\nset tech [ord::get_db_tech]\n")
            handle.write(commands)
            handle.write("\nwrite_db $::env(OUT)\n")
        status, _ = self.openroad(script, IN=self.routed, OUT=database)
        assert status == 0, f"planting {name} failed"
        return database

    def route(self, name, database=None, fault=None, **settings):
        """The ECO routing step on the block, with a fault in the router if one is named. It returns the exit
        status, the log and whether the database was written."""
        nets = self.path(f"{name}.nets")
        with open(nets, "w") as handle:
            handle.write("a3\nn5\n")
        out = self.path(f"{name}.odb")
        if os.path.exists(out):
            os.remove(out)
        script = os.path.join(HERE, "route_fault.tcl") if fault else "flow/eco_route.tcl"
        status, output = self.openroad(script, IN=database or self.routed, OUT=out, NET_LISTS=nets,
                                       FAULT=fault or "", **settings)
        return status, output, os.path.exists(out)


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = os.environ.get("ECO_TEST_BUILD")
    if folder:
        os.makedirs(folder, exist_ok=True)
    else:
        folder = str(tmp_path_factory.mktemp("eco"))
    return Block(folder)


def rerouted(output):
    found = re.search(r"ECO routing: (?:DRT-\d+|marker); (\d+) nets, (\d+) of them changed, are routed again", output)
    assert found, "the step did not route again around the failing place"
    return int(found.group(1)), int(found.group(2))


# ROUTING STEP
def test_clean_route_writes_the_database(block):
    status, output, written = block.route("clean")
    assert status == 0 and written
    assert "ECO routing: 2 nets changed" in output
    assert "ECO routing: 0 markers" in output


def test_marker_stops_the_step(block):
    status, output, written = block.route("marker", fault="marker")
    assert status != 0 and not written
    assert re.search(r"ECO routing: 1 markers in \S+_drc.rpt", output)


def test_marker_routes_its_neighbours_again(block):
    status, output, written = block.route("marker_once", fault="marker_once")
    assert re.search(r"ECO routing: first route: ECO routing: 1 markers in \S+_drc.rpt", output)
    assert re.search(r"ECO routing: marker at net a3, [\d.]+ [\d.]+ to [\d.]+ [\d.]+ um", output)
    nets, changed = rerouted(output)
    assert changed == 2 and changed < nets < 3 * LANES
    assert status == 0 and written
    assert "ECO routing: 0 markers" in output


def test_missing_drc_report_stops_the_step(block):
    status, output, written = block.route("no_report", fault="no_report")
    assert status != 0 and not written
    assert "ECO routing: no DRC report to read" in output


def test_pin_without_access_routes_its_neighbours_again(block):
    status, output, written = block.route("access_once", fault="access_once", PIN="nand4/B")
    assert status == 0 and written
    assert "[ERROR DRT-1231] Pin nand4/B does not have access point" in output
    assert "ECO routing: DRT-1231 at net a5" in output
    # Every net of the block but the ports' is 3 a lane.
    nets, changed = rerouted(output)
    assert changed == 2 and changed < nets < 3 * LANES
    assert "ECO routing: 0 markers" in output


def test_port_without_access_routes_its_neighbours_again(block):
    status, output, written = block.route("port_access", fault="access_once", PIN="PIN/in7")
    assert status == 0 and written
    assert "ECO routing: DRT-1231 at net in7" in output
    rerouted(output)


def test_second_access_failure_routes_the_whole_block_again(block):
    status, output, written = block.route("access_twice", fault="access_twice", PIN="nand4/B")
    assert output.count("[ERROR DRT-1231] Pin nand4/B does not have access point") == 2
    assert re.search(r"ECO routing: the local reroute failed \(DRT-1231\); \d+ nets lose their wires and the block is"
                     r"\s+routed again", output)
    assert status == 0 and written
    assert re.search(r"ECO routing: 0 markers \(\S+_drc_whole.rpt\)", output)


def test_third_access_failure_stops_the_step(block):
    status, output, written = block.route("access", fault="access", PIN="nand4/B")
    assert status != 0 and not written
    assert output.count("[ERROR DRT-1231] Pin nand4/B does not have access point") == 3


def test_unknown_pin_stops_the_step(block):
    status, output, written = block.route("no_pin", fault="access_once", PIN="nand99/B")
    assert status != 0 and not written
    assert "the router names pin nand99/B, which no net of the block reaches" in output


def test_loose_guide_routes_its_net_again(block):
    # a20 without its wires, as a net that the ECO changed, and with a guide on M2 just outside the die, away from
    # every other guide and pin of the net: the router cannot split it (inside the die it drops such a guide)
    database = block.planted("loose_guide", """
set net [$block findNet a20]
odb::dbWire_destroy [$net getWire]
set layer [$tech findLayer M2]
odb::dbGuide_create $net $layer $layer [odb::new_Rect 31000 31000 32000 32000] 0
""")
    status, output, written = block.route("loose_guide", database)
    assert "[ERROR DRT-0229] genGuides_split split_indices is empty on M2" in output
    assert "ECO routing: DRT-0229 at net a20, 31.000 31.000 to 32.000 32.000 um" in output
    rerouted(output)
    assert status == 0 and written
    assert "ECO routing: 0 markers" in output


def test_name_clash_stops_the_step(block):
    database = block.planted("clash", "[$block findInst inv2] rename a5")
    status, output, written = block.route("clash", database)
    assert status != 0 and not written
    assert "ECO routing: 1 instances share a net's name: a5" in output


# FINAL STAGE
def test_final_stage_writes_its_views(block):
    out = block.path("final.odb")
    status, output = block.openroad("flow/finish.tcl", IN=block.routed, OUT=out)
    assert status == 0
    assert all(os.path.exists(block.path(f"final{suffix}")) for suffix in (".odb", ".def", ".v", "_slow.spef", ".lef"))


def test_final_stage_stops_on_a_name_clash(block):
    database = block.planted("clash_final", "[$block findInst inv2] rename a5")
    out = block.path("clash_final_out.odb")
    status, output = block.openroad("flow/finish.tcl", IN=database, OUT=out)
    assert status != 0 and not os.path.exists(out)
    assert "1 instances share a net's name: a5" in output
