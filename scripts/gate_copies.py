#!/usr/bin/env python3
"""Merge the copies of a clock gate back into the gate, in a copy of a netlist.

The 666 ps grade splits its binding clock gate into copies before the clock
tree is built (flow/gate_clones.tcl): the gate keeps its name and the copies
are named GATE_copyN. The RTL has one gate, so an equivalence check of the
routed netlist finds no partner for the copies. This script proves, from the
netlist's structure alone, that every copy computes the gate's gated clock,
and then writes a netlist in which the copies' loads hang on the gate's
output and the copies are gone, which the equivalence check can compare with
the RTL.

A copy computes the gate's gated clock when it is a clock gate cell of the
same function as the gate and its CLK, ENA and SE pins each carry the
same signal as the gate's. Each pin's net is traced back through buffers and
inverters (cells BUF* and INV*, A to Y) to the first net that no buffer or
inverter drives, counting the inversions. The copy's pin and the gate's
must end on the same net with the same parity. Anything else fails (exit 1):
a gate that is missing or has no copy, a copy of another kind of cell, a pin
that is unconnected or ends elsewhere or inverted, a copy whose output is
not a plain net, or a netlist statement that cannot be read.

The buffers and inverters that fed only the copies are left in place with
no load; they change no output.
"""
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
BUFFER = re.compile(r"^BUF\w*$")
INVERTER = re.compile(r"^INV\w*$")
GATE_PINS = ("CLK", "ENA", "SE")


class MergeError(Exception):
    pass


def clean(name):
    """A net or instance name without its escape and trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def cell_function(master):
    """The master's name without its drive strength and flavour: ICGx4_ASAP7_75t_SL is ICG."""
    return re.sub(r"x\w*$", "", master.split("_ASAP7")[0])


def read_netlist(text):
    """Instances {name: (master, {pin: net}, span)} and drivers {net: (net, inverts)}."""
    instances = {}
    drivers = {}
    for found in STATEMENT.finditer(text):
        master, name = found.group(1), clean(found.group(2))
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in PIN.finditer(found.group(3)):
            pins[pin.group(1)] = clean(pin.group(2))
        if not pins and found.group(3).strip():
            raise MergeError(f"instance {name}: its connections cannot be read")
        if name in instances:
            raise MergeError(f"instance {name} appears twice")
        instances[name] = (master, pins, found.span())
        for pattern, inverts in ((BUFFER, False), (INVERTER, True)):
            if pattern.match(master.split("_ASAP7")[0]) and "A" in pins and "Y" in pins:
                drivers[pins["Y"]] = (pins["A"], inverts)
    for found in ASSIGN.finditer(text):
        drivers[clean(found.group(1))] = (clean(found.group(2)), False)
    return instances, drivers


def root(net, drivers):
    """The first net behind buffers and inverters, and whether it arrives inverted."""
    inverted = False
    seen = set()
    while net in drivers:
        if net in seen:
            raise MergeError(f"net {net} lies on a loop of buffers and inverters")
        seen.add(net)
        net, inverts = drivers[net]
        inverted ^= inverts
    return net, inverted


def merge(text, gates):
    instances, drivers = read_netlist(text)
    removed = []
    renames = {}
    lines = []
    for gate in gates:
        if gate not in instances:
            raise MergeError(f"no instance {gate}")
        master, pins, _ = instances[gate]
        copy_pattern = re.compile(re.escape(gate) + r"_copy\d+$")
        copies = sorted((name for name in instances if copy_pattern.match(name)),
                        key=lambda name: int(name.rsplit("copy", 1)[1]))
        if not copies:
            raise MergeError(f"{gate} has no copies")
        sources = {}
        for pin in GATE_PINS + ("GCLK",):
            if not pins.get(pin):
                raise MergeError(f"{gate}: pin {pin} is unconnected")
        for pin in GATE_PINS:
            sources[pin] = root(pins[pin], drivers)
        for name in copies:
            copy_master, copy_pins, span = instances[name]
            if cell_function(copy_master) != cell_function(master):
                raise MergeError(f"{name} is a {copy_master}, not a copy of {master}")
            for pin in GATE_PINS:
                if not copy_pins.get(pin):
                    raise MergeError(f"{name}: pin {pin} is unconnected")
                source = root(copy_pins[pin], drivers)
                if source != sources[pin]:
                    raise MergeError(f"{name}: {pin} comes from {source[0]}{' inverted' if source[1] else ''}, "
                                     f"the gate's from {sources[pin][0]}{' inverted' if sources[pin][1] else ''}")
            output = copy_pins.get("GCLK")
            if not output or "[" in output:
                raise MergeError(f"{name}: its GCLK is not a plain net")
            renames[output] = pins["GCLK"]
            removed.append(span)
        lines.append(f"gate copies: {gate} ({master}): {len(copies)} copies merged; "
                     + ", ".join(f"{pin} from {sources[pin][0]}{' inverted' if sources[pin][1] else ''}"
                                 for pin in GATE_PINS))
    # The copies go, then every connection to a copy's output moves to the gate's.
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + "\n" + text[end:]

    def escape(net):
        return "\\" + net + " " if re.search(r"[^\w$]", net) else net

    for output, target in renames.items():
        text, declarations = re.subn(r"^\s*wire\s+" + re.escape(escape(output).rstrip()) + r"\s*;\n",
                                     "", text, flags=re.M)
        text, count = re.subn(r"(\.\w+\s*\(\s*)" + re.escape(escape(output).strip()) + r"(\s*\))",
                              lambda found: found.group(1) + escape(target) + found.group(2), text)
        lines.append(f"gate copies: {output}: {count} loads moved to {target}")
    return text, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate", action="append", required=True, help="instance name of a gate that was copied")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as handle:
            text, lines = merge(handle.read(), arguments.gate)
    except (OSError, MergeError) as error:
        print(f"GATE COPIES FAIL: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
