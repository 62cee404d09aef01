#!/usr/bin/env python3
"""Spare buffer reach on a layout: the largest Manhattan distance from any logic cell to the nearest spare buffer.

Reads the placed components of a DEF and the cell sizes of the LEF files, takes every standard cell that is not a
spare cell (name spare_*), a tap, fill, decap, antenna diode or tie cell as a logic driver, and every spare cell
whose master is a buffer as a spare buffer, and measures centre to centre. Prints one CHECK line; passes when the
largest distance is within --limit um. Fails when the DEF has no component section, no logic cell or no spare
buffer, or when a component's master has no size in the LEF files.
"""
import argparse
import re
import sys

EXCLUDED = re.compile(r"__(tapvpwrvgnd|fill|decap|diode|conb)_")
BUFFER = re.compile(r"__(buf|clkbuf)_[0-9]+$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_components(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise SystemExit(f"CHECK spare_reach FAIL no-components:{path}")
    scale = float(units.group(1))
    components = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1)):
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    return components


def measure(components, sizes):
    drivers = []
    buffers = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"CHECK spare_reach FAIL no-size:{master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2.0, y + height / 2.0)
        if not master.startswith("sky130_fd_sc_hd__") or EXCLUDED.search(master):
            continue
        if name.startswith("spare_") or name.startswith("spare"):
            if BUFFER.search(master):
                buffers.append(centre)
            continue
        drivers.append((name, centre))
    if not drivers or not buffers:
        raise SystemExit(f"CHECK spare_reach FAIL empty:drivers={len(drivers)},buffers={len(buffers)}")
    # Buffers binned on a coarse grid; rings are searched outward until no nearer bin can hold a closer buffer
    bin_size = 100.0
    bins = {}
    for bx, by in buffers:
        bins.setdefault((int(bx // bin_size), int(by // bin_size)), []).append((bx, by))
    results = []
    for name, (x, y) in drivers:
        column, row = int(x // bin_size), int(y // bin_size)
        best = None
        ring = 0
        while True:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for bx, by in bins.get((i, j), ()):
                        distance = abs(bx - x) + abs(by - y)
                        if best is None or distance < best:
                            best = distance
            if best is not None and best <= ring * bin_size:
                break
            ring += 1
            if ring > 1000:
                break
        results.append((best, name, x, y))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--limit", type=float, default=138.0, help="largest distance allowed, um")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="measure a made-up layout whose one driver is 300 um from the only spare buffer")
    args = parser.parse_args()
    if args.selftest_bad:
        sizes = {"sky130_fd_sc_hd__and2_1": (1.84, 2.72), "sky130_fd_sc_hd__buf_4": (2.76, 2.72)}
        components = [("u_logic", "sky130_fd_sc_hd__and2_1", 0.0, 0.0, "N"),
                      ("spare_buf_000", "sky130_fd_sc_hd__buf_4", 300.0, 0.0, "N")]
    else:
        if not args.def_file or not args.lef:
            parser.error("--def and --lef are needed")
        sizes = read_sizes(args.lef)
        components = read_components(args.def_file)
    results = measure(components, sizes)
    results.sort(reverse=True)
    largest, name, x, y = results[0]
    distances = sorted(result[0] for result in results)
    within = distances[max(0, int(0.95 * len(distances) + 0.999999) - 1)]
    beyond = sum(1 for distance in distances if distance > args.limit)
    for distance, cell, cx, cy in results[:5]:
        print(f"{cell} at {cx:.1f} {cy:.1f}: {distance:.1f} um")
    state = "PASS" if largest <= args.limit else "FAIL"
    print(f"CHECK spare_reach {state} drivers={len(results)} largest={largest:.1f}um at={name} "
          f"within95={within:.1f}um beyond={beyond} limit={args.limit:.1f}um")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
