#!/usr/bin/env python3
"""Write the scan shift testbench and the cell flavour file for one netlist and its chain description."""

import argparse
import glob
import json
import os
import re
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")

# Flops get this clock-to-output delay in the flavour wrappers. The kit models are zero-delay and the clock tree
# has leaves at different depths of buffers, so without it a shift link could pass two bits in one edge.
CLOCK_TO_OUTPUT_NS = 0.05


def fail(message):
    sys.exit("gen_shift_tb: " + message)


def reference(instance):
    if SIMPLE_NAME.match(instance):
        return "dut." + instance
    return "dut.\\" + instance + " "


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                cells[name] = match.group(1)
    return cells


def read_kit_models(folder):
    models = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(4), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            models[match.group(1)] = {
                "ports": ports,
                "directions": directions,
                "flop": "altos_dff" in match.group(4),
            }
    return models


def write_flavours(path, used_types, models):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used_types):
        match = FLAVOUR.match(cell)
        if not match:
            continue
        base = match.group(1) + "R"
        if base not in models:
            fail(f"no kit model {base} for cell {cell}")
        model = models[base]
        ports = model["ports"]
        if not ports:
            lines += [f"module {cell};", "endmodule", ""]
            continue
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model['directions'][port]} {port};")
        connections = []
        for port in ports:
            if model["flop"] and model["directions"][port] == "output":
                lines.append(f"  wire {port}_undelayed;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_undelayed;")
                connections.append(f".{port}({port}_undelayed)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} model ({', '.join(connections)});")
        lines += ["endmodule", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def check_chains(description, cells, models):
    chains = sorted(description["chains"], key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        fail("chains are not numbered 0 to N-1")
    seen = {}
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['chain']} length {chain['length']} but {len(chain['flops'])} flops listed")
        for port in ("scan_in", "scan_out"):
            if not PORT_BIT.match(chain[port]) or PORT_BIT.match(chain[port]).group(1) != port:
                fail(f"chain {chain['chain']} has {port} {chain[port]}")
        for instance, _, _ in chain["flops"]:
            if instance not in cells:
                fail(f"chain {chain['chain']}: instance {instance} is not in the netlist")
            if instance in seen:
                fail(f"instance {instance} is in chains {seen[instance]} and {chain['chain']}")
            seen[instance] = chain["chain"]
    flop_types = {cell for cell in set(cells.values()) if models.get(FLAVOUR.sub(r"\1R", cell), {}).get("flop")}
    for cell in flop_types:
        if not FLAVOUR.match(cell):
            fail(f"flop type {cell} would run without the clock-to-output delay of the flavour wrappers")
    outside = [name for name, cell in cells.items() if cell in flop_types and name not in seen]
    if outside:
        fail(f"{len(outside)} flops are in no chain, for example {outside[0]}")
    if description.get("flops") is not None and description["flops"] != len(seen):
        fail(f"description counts {description['flops']} flops but its chains hold {len(seen)}")
    return chains


def bit_literal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= (bit & 1) << index
    return f"{len(bits)}'h{value:x}"


def write_testbench(path, chains):
    flops = [flop for chain in chains for flop in chain["flops"]]
    total = len(flops)
    longest = max(chain["length"] for chain in chains)
    count = len(chains)
    first = []
    offset = 0
    for chain in chains:
        first.append(offset)
        offset += chain["length"]

    table = []
    for index, chain in enumerate(chains):
        table.append(f"    chain_length[{index}] = {chain['length']};")
        table.append(f"    chain_first[{index}] = {first[index]};")
        table.append(f"    chain_group[{index}] = {chain['group']};")
        table.append(f"    chain_in[{index}] = {PORT_BIT.match(chain['scan_in']).group(2)};")
        table.append(f"    chain_out[{index}] = {PORT_BIT.match(chain['scan_out']).group(2)};")

    probes = {"qn": [], "d": [], "clk": []}
    for index, (instance, _, _) in enumerate(flops):
        for pin, name in (("QN", "qn"), ("D", "d"), ("CLK", "clk")):
            probes[name].append(f"    probe[{index}] = {reference(instance)}.{pin};")

    text = TEMPLATE
    for key, value in {
        "CHAINS": str(count),
        "FLOPS": str(total),
        "LONGEST": str(longest),
        "INVERT_IN": bit_literal([flop[1] for flop in flops]),
        "INVERT_OUT": bit_literal([flop[2] for flop in flops]),
        "TABLE": "\n".join(table),
        "PROBE_QN": "\n".join(probes["qn"]),
        "PROBE_D": "\n".join(probes["d"]),
        "PROBE_CLK": "\n".join(probes["clk"]),
    }.items():
        text = text.replace("@" + key + "@", value)
    with open(path, "w") as output:
        output.write(text)


TEMPLATE = r"""`timescale 1ns/1ps

module rsb_shift_tb;
  localparam int CHAINS = @CHAINS@;
  localparam int FLOPS = @FLOPS@;
  localparam int LONGEST = @LONGEST@;

  // BLOCK PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_clk_0 = 1'b0;
  logic        scan_clk_1 = 1'b0;
  logic        scan_clk_2 = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic [23:0] scan_in = 24'h0;
  wire  [23:0] scan_out;
  logic        ing_valid;
  logic        ing_first;
  logic [23:0] ing_a;
  logic [23:0] ing_b;
  logic [15:0] ing_timing;
  logic        det_ready;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic        cmd_pair;
  logic        ring_in_valid;
  logic [47:0] ring_in_frame;
  logic [5:0]  ring_node_id;
  wire         det_valid;
  wire  [47:0] det_data;
  wire         det_last;
  wire         cmd_ready;
  wire         cmd_rsp_valid;
  wire         cmd_rsp_error;
  wire         land_valid;
  wire         land_pair;
  wire         ring_out_valid;
  wire  [47:0] ring_out_frame;

  rsb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_clk_0     (scan_clk_0),
    .scan_clk_1     (scan_clk_1),
    .scan_clk_2     (scan_clk_2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_valid      (ing_valid),
    .ing_first      (ing_first),
    .ing_a          (ing_a),
    .ing_b          (ing_b),
    .ing_timing     (ing_timing),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_last       (det_last),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_pair       (cmd_pair),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_error  (cmd_rsp_error),
    .land_valid     (land_valid),
    .land_pair      (land_pair),
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id)
  );

  // CHAIN DESCRIPTION
  int chain_length [CHAINS];
  int chain_first [CHAINS];
  int chain_group [CHAINS];
  int chain_in [CHAINS];
  int chain_out [CHAINS];
  logic [FLOPS-1:0] invert_in = @INVERT_IN@;
  logic [FLOPS-1:0] invert_out = @INVERT_OUT@;

  task automatic fill_tables();
@TABLE@
  endtask

  // FLOP PROBES
  logic [FLOPS-1:0] probe;

  task automatic probe_qn();
@PROBE_QN@
  endtask

  task automatic probe_d();
@PROBE_D@
  endtask

  task automatic probe_clk();
@PROBE_CLK@
  endtask

  // RESULTS
  int load_errors [CHAINS];
  int capture_errors [CHAINS];
  int reload_errors [CHAINS];
  int clocked_count [CHAINS];
  int unknown_count = 0;
  int compared = 0;
  int setup_errors = 0;

  integer seed;
  logic [LONGEST-1:0] load_bits [CHAINS];
  logic [FLOPS-1:0] capture_expect;
  logic [FLOPS-1:0] held_before;
  logic [FLOPS-1:0] d_before;
  logic [FLOPS-1:0] clock_before;
  logic [FLOPS-1:0] clocked;
  bit break_protocol;
  string vcd_path;

  task automatic random_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < LONGEST; bit_index++) begin
        load_bits[chain][bit_index] = $random(seed);
      end
    end
  endtask

  // Shorter chains take their padding first, so it leaves through scan_out before the last bit goes in.
  task automatic drive_group(input int group, input int bit_index);
    if (bit_index < LONGEST) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_group[chain] == group) begin
          scan_in[chain_in[chain]] = load_bits[chain][bit_index];
        end
      end
    end
  endtask

  task automatic observe_group(input int group, input int bit_index);
    int flop;
    logic expected;
    logic seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_group[chain] == group && bit_index < chain_length[chain]) begin
        flop = chain_first[chain] + chain_length[chain] - 1 - bit_index;
        expected = capture_expect[flop] ^ invert_out[flop];
        seen = scan_out[chain_out[chain]];
        compared++;
        if (seen !== 1'b0 && seen !== 1'b1) begin
          unknown_count++;
          capture_errors[chain]++;
        end else if (seen !== expected) begin
          capture_errors[chain]++;
          if (capture_errors[chain] <= 3) begin
            $display("mismatch: chain %0d unload bit %0d (flop %0d) read %b expected %b", chain, bit_index,
                     chain_length[chain] - 1 - bit_index, seen, expected);
          end
        end
      end
    end
  endtask

  // SHIFT
  // One 5 ns cycle per bit: group 0 rises at 0, group 1 at 1.667 and group 2 at 3.333 ns, each high for 2.5 ns.
  // A group's scan_out is read just before its edge and its scan_in changes 0.5 ns after it.
  task automatic shift(input int cycles, input bit unload, input bit drop_scan_en);
    // Each chain's first bit settles for 1 ns ahead of the first edge. Driven in the same time step as group 0's
    // first edge, it raced that edge through the zero-delay scan_in buffers, and a chain of the longest length,
    // whose last flop keeps the first bit, lost it (group 0's 397-flop chains in run clock_fourth).
    drive_group(0, 0);
    drive_group(1, 0);
    drive_group(2, 0);
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (unload) observe_group(0, cycle);
      scan_clk_0 = 1'b1;
      #0.5 drive_group(0, cycle + 1);
      #0.333 scan_clk_2 = 1'b0;
      #0.834;
      if (unload) observe_group(1, cycle);
      scan_clk_1 = 1'b1;
      if (drop_scan_en && cycle == cycles - 1) begin
        // Broken protocol: scan_en falls 2.0 ns into the cycle, with scan_clk_0 and scan_clk_1 high.
        #0.333 scan_en = 1'b0;
        #0.167 drive_group(1, cycle + 1);
      end else begin
        #0.5 drive_group(1, cycle + 1);
      end
      #0.333 scan_clk_0 = 1'b0;
      #0.833;
      if (unload) observe_group(2, cycle);
      scan_clk_2 = 1'b1;
      #0.5 drive_group(2, cycle + 1);
      #0.334 scan_clk_1 = 1'b0;
      #0.833;
    end
    #0.833 scan_clk_2 = 1'b0;
  endtask

  // CHECKS
  task automatic check_load(input bit second);
    int flop;
    logic expected;
    string step;
    step = "load";
    if (second) step = "reload";
    probe_qn();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        flop = chain_first[chain] + position;
        expected = ~(load_bits[chain][LONGEST - 1 - position] ^ invert_in[flop]);
        compared++;
        if (probe[flop] !== 1'b0 && probe[flop] !== 1'b1) begin
          unknown_count++;
        end
        if (probe[flop] !== expected) begin
          if (second) reload_errors[chain]++;
          else load_errors[chain]++;
          if ((second ? reload_errors[chain] : load_errors[chain]) <= 3) begin
            $display("mismatch: chain %0d %0s position %0d QN %b expected %b", chain, step, position, probe[flop],
                     expected);
          end
        end
      end
    end
  endtask

  // A flop behind a clock gate that is off in capture keeps its loaded value, so the capture edge is seen at each
  // flop's own clock pin.
  task automatic capture();
    probe_qn();
    held_before = ~probe;
    probe_d();
    d_before = probe;
    probe_clk();
    clock_before = probe;
    scan_clk_0 = 1'b1;
    #1;
    probe_clk();
    clocked = probe;
    #4 scan_clk_0 = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = chain_first[chain]; flop < chain_first[chain] + chain_length[chain]; flop++) begin
        if (clock_before[flop] !== 1'b0 || (clocked[flop] !== 1'b0 && clocked[flop] !== 1'b1)) begin
          setup_errors++;
          if (setup_errors <= 3) begin
            $display("error: chain %0d flop %0d clock pin %b before and %b during the capture pulse", chain,
                     flop - chain_first[chain], clock_before[flop], clocked[flop]);
          end
        end
        if (clocked[flop] === 1'b1) begin
          clocked_count[chain]++;
          capture_expect[flop] = d_before[flop];
        end else begin
          capture_expect[flop] = held_before[flop];
        end
        if (capture_expect[flop] !== 1'b0 && capture_expect[flop] !== 1'b1) begin
          setup_errors++;
          unknown_count++;
          if (setup_errors <= 3) begin
            $display("error: chain %0d flop %0d captures an unknown value", chain, flop - chain_first[chain]);
          end
        end
      end
    end
  endtask

  // TEST
  initial begin
    int errors;
    int chain_errors;
    string verdict;
    string note;
    fill_tables();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    break_protocol = $test$plusargs("break_protocol");
    if (!$value$plusargs("vcd=%s", vcd_path)) vcd_path = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_errors[chain] = 0;
      capture_errors[chain] = 0;
      reload_errors[chain] = 0;
      clocked_count[chain] = 0;
    end

    // Functional inputs stay at one random value, so every capture sees known data.
    ing_valid = $random(seed);
    ing_first = $random(seed);
    ing_a = $random(seed);
    ing_b = $random(seed);
    ing_timing = $random(seed);
    det_ready = $random(seed);
    cmd_valid = $random(seed);
    cmd_op = $random(seed);
    cmd_pair = $random(seed);
    ring_in_valid = $random(seed);
    ring_in_frame = {$random(seed), $random(seed)};
    ring_node_id = $random(seed);

    // Reset pins are asserted at time zero with every clock stopped and stay inactive afterwards.
    #20;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #10;

    // Load
    random_pattern();
    scan_en = 1'b1;
    #5;
    shift(LONGEST, 1'b0, break_protocol);
    check_load(1'b0);

    // Capture
    #5 scan_en = 1'b0;
    #5 capture();
    #5 scan_en = 1'b1;
    #5;

    // Unload and reload, with the activity of this whole load in the VCD
    random_pattern();
    if (vcd_path != "") begin
      $dumpfile(vcd_path);
      $dumpvars(1, dut);
    end
    shift(LONGEST, 1'b1, 1'b0);
    check_load(1'b1);

    // SUMMARY
    errors = setup_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors = load_errors[chain] + capture_errors[chain] + reload_errors[chain];
      errors += chain_errors;
      verdict = "ok";
      if (chain_errors != 0) verdict = "FAIL";
      $display("chain %2d group %0d length %0d: load %0d/%0d, capture %0d/%0d (%0d clocked), reload %0d/%0d %0s",
               chain, chain_group[chain], chain_length[chain],
               chain_length[chain] - load_errors[chain], chain_length[chain],
               chain_length[chain] - capture_errors[chain], chain_length[chain], clocked_count[chain],
               chain_length[chain] - reload_errors[chain], chain_length[chain], verdict);
    end
    verdict = "PASS";
    if (errors != 0 || unknown_count != 0) verdict = "FAIL";
    note = "";
    if (break_protocol) note = ", protocol broken on purpose";
    $display("%0s: %0d chains, %0d flops, %0d bits compared, %0d mismatches, %0d unknown, %0d capture errors%0s",
             verdict, CHAINS, FLOPS, compared, errors - setup_errors, unknown_count, setup_errors, note);
    $finish(0);
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain and group description (JSON)")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's behavioral cell models")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    arguments = parser.parse_args()

    with open(arguments.chains) as source:
        description = json.load(source)
    cells = read_netlist(arguments.netlist)
    models = read_kit_models(arguments.cells)
    chains = check_chains(description, cells, models)
    groups = sorted({chain["group"] for chain in chains})
    if groups != [0, 1, 2]:
        fail(f"expected groups 0, 1 and 2, found {groups}")
    for chain in chains:
        if chain["clock"] != f"scan_clk_{chain['group']}":
            fail(f"chain {chain['chain']} in group {chain['group']} shifts on {chain['clock']}")

    os.makedirs(arguments.out, exist_ok=True)
    write_flavours(os.path.join(arguments.out, "cell_flavours.v"), set(cells.values()), models)
    write_testbench(os.path.join(arguments.out, "rsb_shift_tb.sv"), chains)
    print(f"gen_shift_tb: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"{len(cells)} cells")


if __name__ == "__main__":
    main()
