#!/usr/bin/env python3
"""Spare module sites from placed logic. The core is cut into a grid of bins, each bin that holds logic gets a
module and the rest go in proportion to the logic area placed in each bin (largest remainders), a bin with several modules is cut into strips of equal logic
area along its longer side, and each module stands on the logic cell nearest the area centroid of its share, so
that no site lands on a macro or in a channel."""

import argparse
import sys

import numpy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="lines of: name x y area (um, um2)")
    parser.add_argument("modules", type=int)
    parser.add_argument("out", help="lines of: module x y cells area")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--bin", type=float, default=400.0, help="bin size, um")
    parser.add_argument("--min-cells", type=int, default=1,
                        help="logic cells a bin must hold to be given a module of its own (default 1: any logic)")
    args = parser.parse_args()

    names = []
    rows = []
    with open(args.cells) as source:
        for line in source:
            name, x, y, area = line.split()
            names.append(name)
            rows.append((float(x), float(y), float(area)))
    if len(rows) < args.modules:
        sys.exit(f"{len(rows)} logic cells for {args.modules} modules")
    places = numpy.array([row[:2] for row in rows])
    weights = numpy.array([row[2] for row in rows])

    # Bins and their logic area
    x0, y0, x1, y1 = args.core
    columns = max(1, round((x1 - x0) / args.bin))
    bin_rows = max(1, round((y1 - y0) / args.bin))
    column = numpy.minimum(((places[:, 0] - x0) / (x1 - x0) * columns).astype(int), columns - 1)
    row = numpy.minimum(((places[:, 1] - y0) / (y1 - y0) * bin_rows).astype(int), bin_rows - 1)
    key = row * columns + column
    area = numpy.bincount(key, weights=weights, minlength=columns * bin_rows)

    # One module in every bin that holds logic (at least --min-cells cells of it), so that no logic is far from a
    # spare, and the rest in proportion to the logic area by largest remainders
    cells = numpy.bincount(key, minlength=columns * bin_rows)
    count = ((area > 0) & (cells >= args.min_cells)).astype(int)
    rest = args.modules - count.sum()
    if rest < 0:
        sys.exit(f"{count.sum()} bins hold logic, more than {args.modules} modules")
    share = area / area.sum() * args.modules - count
    share = numpy.maximum(share, 0)
    share = share / share.sum() * rest
    extra = numpy.floor(share).astype(int)
    for index in numpy.argsort(-(share - extra), kind="stable")[: rest - extra.sum()]:
        extra[index] += 1
    count += extra

    sites = []
    for index in range(columns * bin_rows):
        if count[index] == 0:
            continue
        members = numpy.flatnonzero(key == index)
        width = numpy.ptp(places[members, 0])
        height = numpy.ptp(places[members, 1])
        axis = 0 if width >= height else 1
        members = members[numpy.argsort(places[members, axis], kind="stable")]
        cumulative = numpy.cumsum(weights[members]) / weights[members].sum()
        for part in range(count[index]):
            strip = members[(cumulative > part / count[index]) & (cumulative <= (part + 1) / count[index] + 1e-12)]
            centroid = numpy.average(places[strip], axis=0, weights=weights[strip])
            closest = strip[((places[strip] - centroid) ** 2).sum(axis=1).argmin()]
            sites.append((places[closest][0], places[closest][1], len(strip), weights[strip].sum()))
    sites = numpy.array(sites)

    # Distance along the routing grid from every logic cell to its nearest site
    manhattan = numpy.abs(places[:, None, :] - sites[None, :, :2]).sum(axis=2)
    reach = manhattan.min(axis=1)
    worst = reach.argmax()
    with open(args.out, "w") as out:
        for module, (x, y, cells, logic) in enumerate(sites):
            out.write(f"{module} {x:.2f} {y:.2f} {int(cells)} {logic:.1f}\n")
    print(f"spare sites: {len(sites)} modules in {columns} x {bin_rows} bins of about {args.bin:.0f} um over "
          f"{len(rows)} logic cells, {numpy.count_nonzero(count)} bins with modules")
    print(f"spare reach: largest distance from a logic cell to the nearest module {reach.max():.1f} um "
          f"(Manhattan, {names[worst]} at {places[worst][0]:.1f} {places[worst][1]:.1f}), 95% within "
          f"{numpy.percentile(reach, 95):.1f} um, mean {reach.mean():.1f} um")


if __name__ == "__main__":
    main()
