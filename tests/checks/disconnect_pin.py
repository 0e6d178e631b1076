#!/usr/bin/env python3
import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \) ?")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one instance pin taken off its signal net.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("instance", help="instance name without DEF escapes")
    parser.add_argument("pin")
    arguments = parser.parse_args()

    removed = []
    net = None
    in_nets = False

    def drop(match):
        if match.group(1).replace("\\", "") == arguments.instance and match.group(2) == arguments.pin:
            removed.append(net)
            return ""
        return match.group(0)

    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                if arguments.pin in line:
                    line = CONNECTION.sub(drop, line)
            target.write(line)

    if len(removed) != 1:
        print(f"disconnect_pin: {arguments.instance}/{arguments.pin} found on {len(removed)} nets, expected one")
        return 1
    print(f"disconnect_pin: {arguments.instance}/{arguments.pin} taken off net {removed[0].replace(chr(92), '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
