#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import netlist
import scan_shift

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def statement(text, instance):
    """Start and end of the statement that instantiates a cell, in netlist text."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        pattern = r"(?<=\s)" + re.escape(instance) + r"\s*\("
    else:
        pattern = r"(?<=\s)" + re.escape("\\" + instance) + r"\s"
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise ValueError(f"{instance} is instantiated {len(matches)} times, expected once")
    end = text.index(";", matches[0].end())
    return matches[0].start(), end


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop taken out of its chain: its "
                                                 "scan input is tied low and the next link is fed from its source.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("flop", help="instance name without escapes")
    parser.add_argument("--top", default="ostrich_rwe")
    arguments = parser.parse_args()

    try:
        module = netlist.read(arguments.source)[arguments.top]
        connectivity = scan_shift.Connectivity(module)
        following = connectivity.successors(connectivity.net(arguments.flop, "QN"))
        following = [name for name, _, _ in following if not name.startswith("scan_out[")]
        if len(following) != 1:
            raise ValueError(f"{arguments.flop} feeds {len(following)} scan inputs, expected one")
        with open(arguments.source) as handle:
            text = handle.read()

        # The later statement is edited first, so the earlier one keeps its place.
        edits = []
        start, end = statement(text, arguments.flop)
        source = SCAN_INPUT.findall(text[start:end])
        if len(source) != 1:
            raise ValueError(f"{arguments.flop} has {len(source)} SI connections, expected one")
        edits.append((start, end, "1'b0"))
        edits.append((*statement(text, following[0]), source[0]))
        for start, end, value in sorted(edits, reverse=True):
            text = text[:start] + SCAN_INPUT.sub(lambda match: f".SI({value})", text[start:end], count=1) + text[end:]
    except (OSError, KeyError, ValueError, netlist.NetlistError, scan_shift.ChainError) as error:
        print(f"bypass_flop: {error}")
        return 1

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"bypass_flop: {arguments.flop} taken out of its chain, {following[0]}/SI now on {source[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
