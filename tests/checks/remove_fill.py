#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one start fill cell (named FILLER_*) taken out, "
                                                 "and print its name.")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    removed = None
    in_components = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and removed is None and words[:1] == ["-"] and words[1].startswith("FILLER_") \
                    and line.rstrip().endswith(";"):
                removed = words[1]
                continue
            target.write(line)
    if removed is None:
        print(f"remove_fill: no one-line FILLER_* component in {arguments.source}", file=sys.stderr)
        return 1
    print(removed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
