#!/usr/bin/env python3
import argparse
import random
import re
import sys

RESET_FLOP = re.compile(r"^u_\w+_reset_(sequencer|sync|distribution)\.")
HELD_PORTS = {
    "scan_mode": "1'b1",
    "scan_en": "1'b1",
    "core_rst_n": "1'b1",
    "rx_rst_n": "1'b1",
    "out_rst_n": "1'b1",
    "apb_rst_n": "1'b1",
}
HALF_PERIOD_NS = 20

failures = 0


def report(verdict, item, detail):
    global failures
    print(f"{verdict:4} {item:12} {detail}")
    if verdict == "FAIL":
        failures += 1


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[plain(name)] = (direction, width or "")
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", text, re.M):
        aliases[plain(left)] = plain(right)
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\)\s*;", re.M | re.S)
    for cell, name, connections in instance.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", connections):
            if net:
                pins[pin] = plain(net)
        cells[plain(name)] = (cell, pins)
    return ports, aliases, cells


class Netlist:
    def __init__(self, path):
        self.ports, aliases, self.cells = read_netlist(path)
        self.parent = {}
        for left, right in aliases.items():
            self.join(left, right)
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def successors(self, net, parity, outputs):
        # the scan path runs through buffers, inverters and lockup latches to the next scan input
        found = []
        front = [(net, parity)]
        seen = set()
        while front:
            net, parity = front.pop()
            group = self.find(net)
            if group in seen:
                continue
            seen.add(group)
            if group in outputs:
                found.append(("port", outputs[group], parity))
            for name, pin in self.loads.get(group, []):
                cell, pins = self.cells[name]
                if "SCD" in pins and pin == "SCD":
                    found.append(("flop", name, parity))
                elif re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A" and "X" in pins:
                    front.append((pins["X"], parity))
                elif re.match(r"sg13g2_inv", cell) and pin == "A" and "Y" in pins:
                    front.append((pins["Y"], parity ^ 1))
                elif re.match(r"sg13g2_dl[lh]", cell) and pin == "D" and "Q" in pins:
                    front.append((pins["Q"], parity))
        return found

    def trace(self, chain, outputs):
        stages = []
        parity = 0
        step = self.successors(f"scan_in[{chain}]", 0, outputs)
        while True:
            if len(step) != 1:
                return stages, None, step
            kind, name, parity = step[0]
            if kind == "port":
                return stages, (name, parity), step
            stages.append((name, parity))
            if len(stages) > len(self.cells):
                return stages, None, []
            _, pins = self.cells[name]
            step = []
            if "Q" in pins:
                step += self.successors(pins["Q"], parity, outputs)
            if "Q_N" in pins:
                step += self.successors(pins["Q_N"], parity ^ 1, outputs)


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or not words[0].isdigit():
            raise ValueError(f"{path}:{number}: expected a chain number and an instance")
        chains.setdefault(int(words[0]), []).append(plain(words[1]))
    return chains


def literal(bits):
    # bit k of the vector is the value of cycle k
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", default="cpr")
    arguments = parser.parse_args()

    try:
        listed = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        report("FAIL", "chain list", str(error))
        return 1
    try:
        netlist = Netlist(arguments.netlist)
    except OSError as error:
        report("FAIL", "netlist", str(error))
        return 1
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        report("FAIL", "netlist", f"{arguments.netlist} has no scan_in or scan_out port")
        return 1
    width = int(re.match(r"\[(\d+):", netlist.ports["scan_out"][1]).group(1)) + 1
    outputs = {netlist.find(f"scan_out[{index}]"): index for index in range(width)}
    if sorted(listed) != list(range(width)):
        report("FAIL", "chain list", f"chains {sorted(listed)} do not match the {width} scan ports")
        return 1
    report("PASS", "chain list", f"{width} chains, {sum(len(names) for names in listed.values())} flip-flops")

    # each chain as the netlist wires it, checked against the list
    chains = []
    for chain in range(width):
        stages, end, step = netlist.trace(chain, outputs)
        if end is None:
            where = stages[-1][0] if stages else f"scan_in[{chain}]"
            report("FAIL", f"chain {chain}", f"broken after {where}: {len(step)} scan successors")
            return 1
        if end[0] != chain:
            report("FAIL", f"chain {chain}", f"scan_in[{chain}] leads to scan_out[{end[0]}]")
            return 1
        names = [name for name, _ in stages]
        if names != listed[chain]:
            first = next((index for index, pair in enumerate(zip(names, listed[chain])) if pair[0] != pair[1]),
                         min(len(names), len(listed[chain])))
            report("FAIL", f"chain {chain}", f"the netlist differs from the list at position {first} "
                   f"({len(names)} flip-flops wired, {len(listed[chain])} listed)")
        else:
            held = sum(1 for name in names if RESET_FLOP.match(name))
            report("PASS", f"chain {chain}", f"{len(names)} flip-flops wired as listed, {held} reset flip-flops")
        chains.append((stages, end[1]))

    # loads: A at random, B its complement, zeros in every reset flip-flop in both
    generator = random.Random(arguments.seed)
    depth = max(len(stages) for stages, _ in chains)
    shift = {"a": [], "b": []}
    expect = {"a": [], "b": []}
    with open(arguments.map, "w") as positions:
        for chain, (stages, out_parity) in enumerate(chains):
            length = len(stages)
            value_a = [0 if RESET_FLOP.match(name) else generator.randint(0, 1) for name, _ in stages]
            value_b = [0 if RESET_FLOP.match(name) else 1 - value for (name, _), value in zip(stages, value_a)]
            for key, values in (("a", value_a), ("b", value_b)):
                bits = [generator.randint(0, 1) for _ in range(depth)]
                for cycle in range(depth - length, depth):
                    index = depth - 1 - cycle
                    bits[cycle] = values[index] ^ stages[index][1]
                shift[key].append(bits)
                samples = [0] * depth
                for cycle in range(length):
                    index = length - 1 - cycle
                    samples[cycle] = values[index] ^ stages[index][1] ^ out_parity
                expect[key].append(samples)
            for cycle in range(length):
                positions.write(f"{chain} {cycle} {stages[length - 1 - cycle][0]}\n")

    lengths = ", ".join(str(len(stages)) for stages, _ in chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int DEPTH = {depth};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append("")

    connections = []
    for port, (direction, port_width) in netlist.ports.items():
        if direction == "output":
            lines.append(f"  wire {port_width} {port};")
        elif port in HELD_PORTS:
            lines.append(f"  wire {port} = {HELD_PORTS[port]};")
        elif port in ("scan_clk", "scan_in"):
            lines.append(f"  logic {port_width} {port} = '0;")
        else:
            lines.append(f"  wire {port_width} {port} = '0;")
        connections.append(f"    .{port} ({port})")
    lines.append("")
    lines.append(f"  {arguments.top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for key in ("a", "b"):
        lines.append(f"  logic [DEPTH-1:0] shift_{key} [CHAINS];")
        lines.append(f"  logic [DEPTH-1:0] expect_{key} [CHAINS];")
        lines.append(f"  logic [DEPTH-1:0] unload_{key} [CHAINS];")
    lines.append("")
    lines.append("  initial begin")
    for key in ("a", "b"):
        for chain in range(width):
            lines.append(f"    shift_{key}[{chain}] = {literal(shift[key][chain])};")
            lines.append(f"    expect_{key}[{chain}] = {literal(expect[key][chain])};")
    lines.append("  end")
    lines.append("")
    lines.append(SEQUENCE.replace("HALF", str(HALF_PERIOD_NS)))
    lines.append("endmodule")
    with open(arguments.testbench, "w") as testbench:
        testbench.write("\n".join(lines) + "\n")
    report("PASS", "testbench", f"{arguments.testbench}, {depth} shifts a load, seed {arguments.seed}")
    return 1 if failures else 0


SEQUENCE = """\
  // one shift: scan_out is read and scan_in set while the clock is low
  task automatic shift_cycle(input int cycle, input int phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (phase == 1) begin
        unload_a[chain][cycle] = scan_out[chain];
      end
      if (phase == 2) begin
        unload_b[chain][cycle] = scan_out[chain];
      end
      scan_in[chain] = phase == 0 ? shift_a[chain][cycle] : phase == 1 ? shift_b[chain][cycle] : 1'b0;
    end
    #HALF scan_clk = 1'b1;
    #HALF scan_clk = 1'b0;
  endtask

  int mismatches;
  int chain_mismatches;

  initial begin
    #HALF;

    // load A, unload A while loading B, unload B
    for (int phase = 0; phase < 3; phase++) begin
      for (int cycle = 0; cycle < DEPTH; cycle++) begin
        shift_cycle(cycle, phase);
      end
    end

    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_mismatches = 0;
      for (int cycle = 0; cycle < LENGTH[chain]; cycle++) begin
        if (unload_a[chain][cycle] !== expect_a[chain][cycle]) begin
          if (chain_mismatches < 5) begin
            $display("MISMATCH %0d %0d A expected %b unloaded %b", chain, cycle, expect_a[chain][cycle],
                     unload_a[chain][cycle]);
          end
          chain_mismatches++;
        end
        if (unload_b[chain][cycle] !== expect_b[chain][cycle]) begin
          if (chain_mismatches < 5) begin
            $display("MISMATCH %0d %0d B expected %b unloaded %b", chain, cycle, expect_b[chain][cycle],
                     unload_b[chain][cycle]);
          end
          chain_mismatches++;
        end
      end
      if (chain_mismatches == 0) begin
        $display("PASS chain %0d: %0d flip-flops unloaded as loaded, both patterns", chain, LENGTH[chain]);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits differ", chain, chain_mismatches, 2 * LENGTH[chain]);
      end
      mismatches += chain_mismatches;
    end

    if (mismatches == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d bits differ", mismatches);
    end
    $finish;
  end
"""

if __name__ == "__main__":
    sys.exit(main())
