#!/usr/bin/env python3
"""Summarize a layout's signal pins by edge and port group from its DEF, for the integration notes.

Each group (a bus or a single port) is printed with its edge, layer and the span of its pin centres in um from
the die's lower left corner, and the supply pins with their count per net. Fails when a pin cannot be read or
lies on no edge.
"""
import argparse
import re
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = text[text.index("\nPINS "):text.index("END PINS")]
    groups = defaultdict(list)
    supplies = defaultdict(int)
    for block in pins.split("\n    - ")[1:]:
        name = block.split()[0]
        net = re.search(r"\+ NET (\S+)", block).group(1)
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not ports:
            raise SystemExit(f"pin {name}: no placed port")
        if net in ("VDD", "VSS"):
            supplies[net] += len(ports)
            continue
        layer, x0, y0, x1, y1, px, py, orient = ports[0]
        x = int(px) / units + (int(x0) + int(x1)) / 2 / units
        y = int(py) / units + (int(y0) + int(y1)) / 2 / units
        edge = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else None)
        if edge is None:
            raise SystemExit(f"pin {name} at ({x:.2f}, {y:.2f}) lies on no edge")
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        groups[(edge, layer, base)].append((x, y))
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    for (edge, layer, base), points in sorted(groups.items()):
        along = [p[1] if edge in ("west", "east") else p[0] for p in points]
        axis = "y" if edge in ("west", "east") else "x"
        span = f"{min(along):.1f}" if len(points) == 1 else f"{min(along):.1f} to {max(along):.1f}"
        print(f"{edge:5s} {layer:4s} {base:16s} {len(points):3d} pins, {axis} = {span}")
    for net, count in sorted(supplies.items()):
        print(f"supply {net}: {count} pins")


if __name__ == "__main__":
    main()
