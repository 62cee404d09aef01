#!/usr/bin/env python3
"""Draws the met4 and met5 segments of the listed clock nets at their rule's width where the router tapered them."""

import re
import sys


def main():
    source, target, names_file = sys.argv[1:4]
    names = set(open(names_file).read().split())
    in_nets = False
    net = None
    widened = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                if net in names:
                    line, count = re.subn(r"\b(met4|met5) TAPER\b", r"\1", line)
                    widened += count
            out.write(line)
    print(f"widened {widened} tapered met4 and met5 segments of {len(names)} clock nets")


if __name__ == "__main__":
    main()
