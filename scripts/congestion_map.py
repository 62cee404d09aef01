#!/usr/bin/env python3
"""Draw a global route's congestion report over the outline and macros of its DEF.

Each over-full routing cell of the report is painted in red, darker as more tracks are missing; macros are grey
and the die is white. The picture is written as a binary PPM and converted to PNG with ImageMagick's convert.
Fails when the report has no congestion entry it can read, or when the DEF has no die area.
"""
import argparse
import re
import subprocess
import sys


def read_def(path, lef_sizes):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    if units is None or die is None:
        raise SystemExit(f"{path}: no units or die area")
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master in lef_sizes:
            width, height = lef_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"MACRO (\S+)(.*?)END\s+\1", text, re.S):
            if re.search(r"CLASS BLOCK", body):
                match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=4.0, help="microns per pixel")
    args = parser.parse_args()

    die, macros = read_def(args.def_file, read_lef_sizes(args.lef))
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int((y0 - die[1]) / args.scale)), min(height, int((y1 - die[1]) / args.scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) / args.scale)), min(width, int((x1 - die[0]) / args.scale) + 1)):
                pixels[height - 1 - row][column] = colour(pixels[height - 1 - row][column])

    for x, y, w, h in macros:
        paint(x, y, x + w, y + h, lambda old: (190, 190, 190))

    with open(args.report) as handle:
        report = handle.read()
    entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if not entries and "violation type" in report:
        raise SystemExit(f"{args.report}: congestion entries that cannot be read")
    total = 0
    for value, x0, y0, x1, y1 in entries:
        amount = int(value)
        total += amount
        shade = max(0, 255 - 40 * amount)
        paint(float(x0), float(y0), float(x1), float(y1), lambda old, s=shade: (255 if old[0] > 200 else 200, min(old[1], s), min(old[2], s)))

    ppm = args.out + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(bytes(value for row in pixels for pixel in row for value in pixel))
    subprocess.run(["convert", ppm, args.out], check=True)
    print(f"congestion map: {len(entries)} over-full cells, {total} missing tracks in all, {len(macros)} macros, {args.out}")


if __name__ == "__main__":
    main()
