#!/usr/bin/env python3
"""Print the sign-off configuration's supply feed points from a layout's DEF.

Every port of the VDD and VSS block pins becomes one source at the pin's centre, on its layer, in the form of the
sign-off configuration's [power] section. The compact derivative's configuration holds this script's output for
its power-grid stage's DEF. Fails when a supply net has no pin port or a port cannot be read.
"""
import argparse
import re
import sys


def read_ports(path):
    units = None
    ports = {}
    in_pins = False
    current = None
    layer = None
    box = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                units = int(match.group(1))
            if text.startswith("PINS "):
                in_pins = True
                continue
            if text.startswith("END PINS"):
                break
            if not in_pins:
                continue
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            if match:
                current = match.group(2) if match.group(2) in ("VDD", "VSS") else None
                continue
            if current is None:
                continue
            match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                layer = match.group(1)
                box = [int(value) for value in match.group(2, 3, 4, 5)]
                continue
            match = re.match(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                if layer is None or box is None or match.group(4) != "N":
                    raise SystemExit(f"{path}: supply port of {current} without a layer box or not in orientation N")
                x = int(match.group(2)) + (box[0] + box[2]) / 2
                y = int(match.group(3)) + (box[1] + box[3]) / 2
                ports.setdefault(current, []).append((layer, x, y))
                layer = None
                box = None
    if units is None:
        raise SystemExit(f"{path}: no DEF units")
    for net in ("VDD", "VSS"):
        if not ports.get(net):
            raise SystemExit(f"{path}: no supply pins of {net}")
    return units, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, ports = read_ports(args.def_file)
    for net in ("VDD", "VSS"):
        entries = [f'["{layer}", {x / units:.2f}, {y / units:.2f}]' for layer, x, y in sorted(ports[net], key=lambda p: (p[1], p[2]))]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 3):
            print("  " + ", ".join(entries[start:start + 3]) + ",")
        print("]")
    print(f"# {len(ports['VDD'])} VDD and {len(ports['VSS'])} VSS feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
