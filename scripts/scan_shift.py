#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

import netlist
import spare_list

CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_cfg"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
SCAN_FLOP = re.compile(r"^SDFH")
PERIOD_PS = 10000


class ChainError(Exception):
    pass


class Connectivity:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if b not in "01xz":
                    self.join(a, b)
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for master, name, pins in module.instances:
            self.pins[name] = (master, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
            for pin, bits in self.pins[name][1].items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.ports = {self.find(bit): bit for bit in module.port_bits("input") + module.port_bits("output")}

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, instance, pin):
        bits = self.pins[instance][1].get(pin, [])
        if len(bits) != 1:
            raise ChainError(f"{instance} has no single net on {pin}")
        return bits[0]

    def master(self, instance):
        return self.pins[instance][0]

    def clock_port(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(200):
            if net in self.ports:
                return self.ports[net]
            if net not in self.drivers:
                return None
            driver, _ = self.drivers[net]
            master = self.master(driver)
            if CLOCK_GATE.match(master):
                net = self.net(driver, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net(driver, "A")
            else:
                return None
        return None

    def successors(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, buffers = pending.pop()
            if net in self.ports and self.ports[net].startswith("scan_out["):
                found.append((self.ports[net], inversions, buffers))
            for instance, pin in self.loads.get(net, []):
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, inversions, buffers))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    inverts = 1 if INVERTER.match(master) else 0
                    pending.append((self.net(instance, "Y"), inversions + inverts, buffers + 1))
        return found


def trace_chain(connectivity, index):
    start = connectivity.find(f"scan_in[{index}]")
    flops = []
    inversions = 0
    buffers = 0
    net = start
    seen = set()
    while True:
        found = connectivity.successors(net)
        if not found:
            where = f"after {flops[-1]}" if flops else "at its scan input"
            raise ChainError(f"chain {index} is broken {where}: no scan input or scan_out follows")
        if len(found) > 1:
            names = ", ".join(item[0] for item in found[:3])
            raise ChainError(f"chain {index} branches after {flops[-1] if flops else 'scan_in'}: {names}")
        target, link_inversions, link_buffers = found[0]
        inversions += link_inversions
        buffers += link_buffers
        if target.startswith("scan_out["):
            if target != f"scan_out[{index}]":
                raise ChainError(f"chain {index} ends on {target}")
            return flops, inversions, buffers
        if target in seen:
            raise ChainError(f"chain {index} loops back to {target}")
        seen.add(target)
        flops.append(target)
        inversions += 1
        net = connectivity.net(target, "QN")


def read_order(path):
    chains = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not {"chain", "position", "instance"} <= set(rows[0]):
        raise ChainError(f"{path} has no chain, position and instance columns")
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
    return {chain: [name for _, name in sorted(items)] for chain, items in chains.items()}


def testbench(module, lengths, parities, cycles):
    ties = []
    for port in module.ports:
        if module.directions.get(port) == "input" and port not in ("clk_core", "clk_cfg", "scan_en", "scan_in"):
            ties.append(f"    .{port} ('0),")
    return f"""`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS = {len(lengths)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit INVERTS [CHAINS] = '{{{", ".join(map(str, parities))}}};

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit history [CHAINS][CYCLES];
  logic [30:0] lfsr [CHAINS];
  int checked = 0;
  int errors = 0;

  {module.name} dut (
{chr(10).join(ties)}
    .clk_core (clock),
    .clk_cfg  (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {{lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]}};
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #({PERIOD_PS // 2}) clock = 1'b1;
      #({PERIOD_PS // 2}) clock = 1'b0;

      // After edge cycle + 1 the bit that entered LENGTH edges earlier is at scan_out.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = history[chain][cycle + 1 - LENGTH[chain]] ^ INVERTS[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH chain %0d: bit %0d expected %b at edge %0d, scan_out %b",
                       chain, cycle + 1 - LENGTH[chain], expected, cycle + 1, scan_out[chain]);
            end
          end
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS %0d bits checked", checked);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end
endmodule
"""


def simulate(module, lengths, parities, arguments):
    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    cycles = 2 * max(lengths) + 64
    with open(bench, "w") as handle:
        handle.write(testbench(module, lengths, parities, cycles))

    command = shlex.split(arguments.simulator) + ["scan_shift_tb", bench, arguments.netlist] + arguments.models
    log = os.path.join(arguments.work, "scan_shift.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return f"simulation ran past {arguments.timeout} s (see {log})"
    except OSError as error:
        return f"simulator did not start: {error}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("MISMATCH"):
            print(line)
    passed = [line for line in lines if line.startswith("SCAN SHIFT PASS")]
    if result.returncode != 0 or not passed:
        summary = next((line for line in lines if line.startswith("SCAN SHIFT FAIL ")), None)
        if summary:
            return summary[len("SCAN SHIFT FAIL "):] + f" (see {log})"
        return f"simulator exited with {result.returncode} and no verdict (see {log})"
    print(f"Simulation: {passed[0][len('SCAN SHIFT PASS '):]} over {cycles} shift cycles")
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ostrich_rwe")
    parser.add_argument("--order", help="chain order file of the flow (tab-separated)")
    parser.add_argument("--spares", help="spare list of the ECO (tab-separated), whose instances are left out")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="command that takes the top module and then the sources (default: $SIMULATOR)")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if not arguments.simulator:
        print("SCAN SHIFT FAIL: no simulator command (set SIMULATOR)")
        return 1
    for path in [arguments.netlist] + arguments.models:
        if not os.path.isfile(path):
            print(f"SCAN SHIFT FAIL: no file {path}")
            return 1

    # STRUCTURE
    try:
        spares = spare_list.read(arguments.spares) if arguments.spares else {}
        modules = netlist.read(arguments.netlist)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in {arguments.netlist}")
        module = modules[arguments.top]

        # Every listed instance must be in the netlist with the listed master.
        masters = {name: master for master, name, _ in module.instances}
        missing = [name for name in spares if name not in masters]
        if missing:
            raise ChainError(f"{len(missing)} listed spare instances are not in the netlist "
                             f"({', '.join(missing[:5])})")
        mismatched = [f"{name} is {masters[name]}" for name, master in spares.items() if masters[name] != master]
        if mismatched:
            raise ChainError(f"{len(mismatched)} listed spare instances have another master in the netlist "
                             f"({', '.join(mismatched[:5])})")

        connectivity = Connectivity(module)
        chains = [trace_chain(connectivity, index) for index in range(len(CHAIN_CLOCKS))]

        lengths = []
        parities = []
        chained = 0
        for index, (flops, inversions, buffers) in enumerate(chains):
            if not flops:
                raise ChainError(f"chain {index} holds no flop")
            clocks = {connectivity.clock_port(flop) for flop in flops}
            if clocks != {CHAIN_CLOCKS[index]}:
                names = ", ".join(sorted(str(clock) for clock in clocks))
                raise ChainError(f"chain {index} is clocked by {names}, expected {CHAIN_CLOCKS[index]}")
            lengths.append(len(flops))
            parities.append(inversions % 2)
            chained += len(flops)
            print(f"Chain {index}: {len(flops)} flops on {CHAIN_CLOCKS[index]}, {buffers} buffers and "
                  f"inverters on links, {'inverting' if inversions % 2 else 'not inverting'}")

        # Listed spare flops have their scan inputs tied off and stay out of the chains.
        scan_flops = [name for master, name, _ in module.instances if SCAN_FLOP.match(master)]
        left_out = [name for name in scan_flops if name in spares]
        scan_flops = [name for name in scan_flops if name not in spares]
        on_chains = {flop for flops, _, _ in chains for flop in flops}
        if spares:
            print(f"Spares: {len(left_out)} scan flops left out, {len(spares)} of {len(spares)} listed instances "
                  f"found in the netlist")
        unchained = [name for name in scan_flops if name not in on_chains]
        if unchained:
            raise ChainError(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain "
                             f"(for example {', '.join(unchained[:5])})")

        if arguments.order:
            order = read_order(arguments.order)
            for index, (flops, _, _) in enumerate(chains):
                listed = order.get(index, [])
                if listed != flops:
                    position = next((i for i, (a, b) in enumerate(zip(listed, flops)) if a != b),
                                    min(len(listed), len(flops)))
                    raise ChainError(f"chain {index} differs from {arguments.order} at position {position} "
                                     f"({len(flops)} flops traced, {len(listed)} listed)")
            print(f"Chain order matches {arguments.order}")
    except (OSError, ValueError, KeyError, netlist.NetlistError, spare_list.SpareListError, ChainError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    # SIMULATION
    failure = simulate(module, lengths, parities, arguments)
    if failure:
        print(f"SCAN SHIFT FAIL: {failure}")
        return 1
    spare_figure = f", {len(left_out)} listed spare instances left out" if spares else ""
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {chained} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"every bit at scan_out after its chain's length{spare_figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
