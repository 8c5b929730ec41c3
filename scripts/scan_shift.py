#!/usr/bin/env python3
"""Scan shift through every chain of a netlist: trace, bench, and judging the simulator's log."""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUFFERS = ("BUF", "HB")
# CKINVDC is the kit's clock inverter; timing repair also puts it on data nets
INVERTERS = ("INV", "CKINV")
UNSCANNED = ("DFF", "DHL", "DLL", "ASYNC")
SPARE_FLOP = re.compile(r"spare_\d\d_dff")
SPARE_REASON = "spare flip-flops for metal-only ECOs, D tied, outputs open, kept out of the chains"
PERIOD_NS = 10.0
EXTRA_CYCLES = 200


class ChainError(Exception):
    pass


class Tracer:
    """Follows scan_in to scan_out through buffers, inverters, scan flops and
    hardened blocks. A block's chains are traced once and reused per copy."""

    def __init__(self, modules, scan_in="scan_in", scan_out="scan_out"):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.segments = {}
        self.flops_on_chains = {}

    def sinks(self, module):
        if not hasattr(module, "sink_map"):
            alias = {}

            def find(bit):
                while alias.get(bit, bit) != bit:
                    bit = alias[bit]
                return bit
            for left, right in module.aliases:
                alias[find(left)] = find(right)
            module.find = find
            module.sink_map, module.driver_of = {}, {}
            for master, name, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        entry = (master, name, pin, len(bits) - 1 - index)
                        module.sink_map.setdefault(find(bit), []).append(entry)
                        module.driver_of.setdefault(name, {})[(pin, len(bits) - 1 - index)] = find(bit)
            module.outputs = {find(bit): bit for port in module.ports
                              if module.directions.get(port) == "output" for bit in module.bits(port)}
        return module.sink_map

    def continuations(self, module, net, inverted, seen):
        """Chain elements reached from a net, through buffers and inverters."""
        found = []
        if net in module.outputs and module.outputs[net].split("[")[0] == self.scan_out:
            found.append(("out", module.outputs[net], inverted))
        for master, name, pin, index in self.sinks(module).get(net, []):
            if master in self.modules:
                if pin == self.scan_in:
                    found.append(("block", (master, name, pin, index), inverted))
            elif master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif master.startswith(BUFFERS + INVERTERS) and pin == "A" and name not in seen:
                seen.add(name)
                output = module.driver_of[name][("Y", 0)]
                flip = inverted ^ master.startswith(INVERTERS)
                found.extend(self.continuations(module, output, flip, seen))
        return found

    def trace(self, module, start):
        """Length, inversions and end port of the chain entering at one input bit."""
        key = (module.name, start)
        if key in self.segments:
            return self.segments[key]
        self.sinks(module)
        on_chains = self.flops_on_chains.setdefault(module.name, set())
        net, length, inverted = module.find(start), 0, 0
        while True:
            found = self.continuations(module, net, inverted, set())
            if not found:
                raise ChainError(f"{module.name}: chain from {start} stops at net {net} "
                                 f"after {length} flops")
            if len(found) > 1:
                raise ChainError(f"{module.name}: chain from {start} forks at net {net} "
                                 f"into {[f[1] for f in found]}")
            kind, what, inverted = found[0]
            if kind == "out":
                break
            if kind == "flop":
                if what in on_chains:
                    raise ChainError(f"{module.name}: flop {what} is on two chains or a loop")
                on_chains.add(what)
                length += 1
                inverted ^= 1
                net = module.driver_of[what][("QN", 0)]
            else:
                master, name, pin, index = what
                block = self.modules[master]
                port_bit = block.bits(pin)[len(block.bits(pin)) - 1 - index]
                inner_length, inner_inverted, end = self.trace(block, port_bit)
                length += inner_length
                inverted ^= inner_inverted
                end_pin, end_index = (re.match(r"(.*)\[(\d+)\]$", end).groups()
                                      if end.endswith("]") else (end, 0))
                end_bits = block.bits(end_pin)
                position = end_bits.index(end)
                net = module.driver_of[name][(end_pin, len(end_bits) - 1 - position)]
        self.segments[key] = (length, inverted, what)
        return self.segments[key]

    def spare_fault(self, module, name, pins):
        """Why a flop named as a spare is not one, or None."""
        sink_map = self.sinks(module)
        for bit in pins.get("D", []):
            if not bit.startswith("1'b") and not any(master.startswith("TIE")
                                                     for master, _, _, _ in sink_map.get(module.find(bit), [])):
                return "its D is not on a tie cell"
        for pin, bits in pins.items():
            if pin in ("D", "CLK"):
                continue
            for bit in bits:
                net = module.find(bit)
                if net in module.outputs or any(entry[1] != name for entry in sink_map.get(net, [])):
                    return f"its {pin} drives a load"
        return None

    def flop_counts(self, module, path=""):
        """Scan flops, spare flops and other flops of a module, blocks included."""
        scan, spares, others = 0, [], []
        for master, name, pins in module.instances:
            if master in self.modules:
                inner_scan, inner_spares, inner_others = self.flop_counts(self.modules[master], f"{path}{name}/")
                scan += inner_scan
                spares += inner_spares
                others += inner_others
            elif master.startswith("SDF"):
                scan += 1
            elif master.startswith(UNSCANNED):
                spare = master.startswith("DFF") and SPARE_FLOP.fullmatch(name)
                fault = self.spare_fault(module, name, pins) if spare else "no scan"
                if fault:
                    others.append((path + name, fault))
                else:
                    spares.append(path + name)
        return scan, spares, others


def prepare(args):
    modules = netlist.read_netlists(args.netlist)
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {args.netlist}")
        return 1
    top = modules[args.top]
    tracer = Tracer(modules, args.scan_in, args.scan_out)
    failures, lengths = [], []
    chains = len(top.bits(args.scan_in))
    for chain in range(chains):
        try:
            length, inverted, end = tracer.trace(top, top.bits(args.scan_in)[chains - 1 - chain])
            expected_end = f"{args.scan_out}[{chain}]" if args.scan_out in top.widths else args.scan_out
            if end != expected_end:
                raise ChainError(f"chain {chain} ends at {end}, not {expected_end}")
            lengths.append((length, inverted))
            print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
        except ChainError as error:
            failures.append(str(error))
            lengths.append(None)
    if chains != args.chains:
        failures.append(f"{chains} chains, expected {args.chains}")

    scan, spares, others = tracer.flop_counts(top)
    traced = sum(entry[0] for entry in lengths if entry)
    print(f"scan flops: {scan}, on the traced chains: {traced}, flops without scan: {len(others)}")
    if spares:
        shown = ", ".join(spares[:8]) + (f" and {len(spares) - 8} more" if len(spares) > 8 else "")
        print(f"spare flops left out: {len(spares)}, {SPARE_REASON}: {shown}")
    for name, fault in others:
        if fault != "no scan":
            print(f"{name} is named as a spare flop, but {fault}")
    if others:
        failures.append(f"{len(others)} flops are not scan flops, first {others[0][0]}")
    if traced != scan and not failures:
        failures.append(f"{scan - traced} scan flops are on no chain")

    # bench: every other input low, scan_en high, a random pattern per chain
    os.makedirs(args.out, exist_ok=True)
    missing, macro_models = netlist.write_cell_models(netlist.used_cells(modules), os.path.join(args.out, "cells.v"))
    if missing:
        failures.append(f"no simulation model for {missing[:5]}")
    cycles = max([entry[0] for entry in lengths if entry] + [0]) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    with open(os.path.join(args.out, "pattern.mem"), "w") as pattern:
        for _ in range(cycles):
            pattern.write("".join(generator.choice("01") for _ in range(chains)) + "\n")
    write_bench(top, args, chains, cycles, os.path.join(args.out, "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for path in [os.path.join(args.out, "cells.v")] + macro_models + args.netlist:
            files.write(os.path.abspath(path) + "\n")
        files.write(os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv")) + "\n")
    with open(os.path.join(args.out, "chains.txt"), "w") as record:
        for entry in lengths:
            record.write(f"{entry[0]} {entry[1]}\n" if entry else "broken\n")
    with open(os.path.join(args.out, "trace_failures.txt"), "w") as record:
        record.writelines(f"{failure}\n" for failure in failures)
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


def write_bench(top, args, chains, cycles, path):
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port == args.clock:
            value = "clk"
        elif port == args.scan_en:
            value = "1'b1"
        elif port == args.scan_in:
            value = "scan_in"
        elif port == args.scan_out:
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    pattern = os.path.abspath(os.path.join(args.out, "pattern.mem"))
    half = PERIOD_NS / 2
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [0:{cycles - 1}];

  always #{half} clk = ~clk;

  {top.name} dut (
{(',' + chr(10)).join(connections)}
  );

  // new bit before each rising edge, output read after it
  initial begin
    $readmemb("{pattern}", pattern);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")


def judge(args):
    for name in ("chains.txt", "pattern.mem", "trace_failures.txt"):
        if not os.path.isfile(os.path.join(args.out, name)):
            print(f"FAIL: no {name} in {args.out}, the bench was not written")
            print("scan shift: FAIL")
            return 1
    if not args.log or not os.path.isfile(args.log):
        print(f"FAIL: no simulation log {args.log}")
        print("scan shift: FAIL")
        return 1
    with open(os.path.join(args.out, "chains.txt")) as record:
        chains = [None if line.strip() == "broken" else tuple(map(int, line.split()))
                  for line in record]
    patterns = []
    with open(os.path.join(args.out, "pattern.mem")) as source:
        patterns = [line.strip() for line in source if line.strip()]
    outputs = {}
    done = False
    with open(args.log) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2).lower()
            elif line.strip() == "SHIFT DONE":
                done = True
    # the trace's failures stand, whatever the simulation shows
    with open(os.path.join(args.out, "trace_failures.txt")) as record:
        failures = [f"trace: {line.strip()}" for line in record if line.strip()]
    if not done or len(outputs) != len(patterns):
        failures.append(f"the simulation ended after {len(outputs)} of {len(patterns)} cycles")
    count = len(chains)
    for chain, entry in enumerate(chains):
        column = count - 1 - chain
        seen = "".join(outputs.get(c, "?")[column] for c in range(len(patterns)))
        known = next((c for c, bit in enumerate(seen) if bit in "01"), None)
        if entry is None:
            failures.append(f"chain {chain}: broken in the netlist, first known output "
                            f"after {known} edges" if known is not None else
                            f"chain {chain}: broken in the netlist, output never known")
            continue
        length, inverted = entry
        wrong = []
        for cycle in range(length - 1, len(patterns)):
            expected = int(patterns[cycle - length + 1][column]) ^ inverted
            if seen[cycle] != str(expected):
                wrong.append(cycle)
        shifted = len(patterns) - length + 1
        print(f"chain {chain}: {length} flops, first known output after edge {known}, "
              f"{shifted - len(wrong)} of {shifted} bits out as shifted in"
              f"{' (inverted)' if inverted else ''}")
        if known != length - 1:
            failures.append(f"chain {chain}: output known after edge {known}, expected {length - 1}")
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} bits wrong, first after edge {wrong[0]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("scan shift:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", default=[])
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()
    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"FAIL: no netlist {path}")
            return 1
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
