#!/usr/bin/env python3
"""Draws the met4 and met5 segments of the listed clock nets at their rule's width where the router tapered them,
and lists those nets with a segment below met4 longer than pin access needs. With '-' as the target, only lists
them."""

import os
import re
import sys

SEGMENT = re.compile(r"\s*(?:\+ ROUTED|NEW)\s+(\w+)(?:\s+TAPER)?\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
                     r"\s+\(\s*(\S+)\s+(\S+)")
TRUNK_LAYERS = ("met4", "met5")


def main():
    source, target, names_file, long_file, stub_um = sys.argv[1:6]
    names = set(open(names_file).read().split())
    stub = float(stub_um) * 1000
    in_nets = False
    net = None
    widened = 0
    long_nets = set()
    with open(source) as lines, open(os.devnull if target == "-" else target, "w") as out:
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
                    segment = SEGMENT.match(line)
                    if segment and segment.group(1) not in TRUNK_LAYERS:
                        x1, y1 = float(segment.group(2)), float(segment.group(3))
                        x2 = x1 if segment.group(4) == "*" else float(segment.group(4))
                        y2 = y1 if segment.group(5) == "*" else float(segment.group(5))
                        if abs(x2 - x1) + abs(y2 - y1) > stub:
                            long_nets.add(net)
            out.write(line)
    with open(long_file, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(long_nets)))
    print(f"{'tapered' if target == '-' else 'widened'} {widened} met4 and met5 segments of {len(names)} clock nets; "
          f"{len(long_nets)} of them with wire below met4 longer than {stub_um} um")


if __name__ == "__main__":
    main()
