#!/usr/bin/env python3
"""Summary of a pix_clk stage decomposition written by scripts/clock_stages.tcl.

For each stage of the tree (pin to root, trunk, bank, hub, level 2, a delay-matching buffer where there is one, level 1, leaf driver,
leaf net) it gives the
spread of the stage's delay over all sinks, the share of the arrivals' variance that the stage carries
(cov(stage, arrival) / var(arrival), which sums to 1 over the stages), and the drivers at the extremes; then each
sector (hub) with its arrivals; then the earliest and latest sinks stage by stage. Fails on a missing file, an
unparsed row or a sink whose stages do not sum to its arrival.
"""
import argparse
import csv
import statistics
import sys

STAGES = ["root", "trunk", "bank", "hub", "level2", "pad", "level1", "leaf", "net"]


def fail(message):
    print(f"clock stages: FAIL {message}")
    sys.exit(1)


def kind_of(name, drivers):
    if name not in drivers:
        fail(f"driver {name} missing from drivers.csv")
    kind = drivers[name]["kind"]
    return "leaf" if kind in ("leaf", "gate", "other") else kind


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder with sinks.csv and drivers.csv")
    parser.add_argument("--top", type=int, default=8, help="sinks listed at each end")
    parser.add_argument("--csv", help="write the per-stage table here as CSV")
    args = parser.parse_args()

    try:
        with open(f"{args.folder}/drivers.csv") as handle:
            drivers = {row["driver"]: row for row in csv.DictReader(handle)}
        with open(f"{args.folder}/sinks.csv") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(str(error))
    if not rows or not drivers:
        fail("no sinks or no drivers")

    sinks = []
    for row in rows:
        try:
            arrival = float(row["arrival"])
            chain = [(name, float(value)) for name, value in (item.split("=") for item in row["path"].split(";"))]
        except (ValueError, KeyError) as error:
            fail(f"unparsed row {row}: {error}")
        stages = {stage: 0.0 for stage in STAGES}
        names = {}
        previous = 0.0
        for name, out_arrival in chain:
            kind = kind_of(name, drivers)
            # A repair buffer between two leaf-level drivers counts with the leaf stage
            stages[kind] += out_arrival - previous
            names.setdefault(kind, name)
            previous = out_arrival
        stages["net"] = arrival - previous
        if abs(sum(stages.values()) - arrival) > 1e-3:
            fail(f"stages of {row['sink']} do not sum to its arrival")
        if chain[0][0] not in drivers or drivers[chain[0][0]]["kind"] != "root":
            fail(f"{row['sink']}: the path does not start at the root")
        sinks.append({"sink": row["sink"], "kind": row["kind"], "arrival": arrival, "stages": stages,
                      "names": names})

    arrivals = [sink["arrival"] for sink in sinks]
    variance = statistics.pvariance(arrivals)
    mean_arrival = statistics.fmean(arrivals)
    print(f"sinks {len(sinks)}: arrival {min(arrivals):.3f} to {max(arrivals):.3f} ns, skew "
          f"{max(arrivals) - min(arrivals):.3f} ns; 1% {percentile(arrivals, 0.01):.3f}, 99% "
          f"{percentile(arrivals, 0.99):.3f} ns (span {percentile(arrivals, 0.99) - percentile(arrivals, 0.01):.3f}); "
          f"standard deviation {variance ** 0.5 * 1000:.1f} ps")
    print()
    print(f"{'stage':8} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7} {'1-99%':>7} {'var share':>9}  "
          "driver at min / at max")
    table = []
    for stage in STAGES:
        values = [sink["stages"][stage] for sink in sinks]
        mean = statistics.fmean(values)
        covariance = sum((value - mean) * (sink["arrival"] - mean_arrival)
                         for value, sink in zip(values, sinks)) / len(sinks)
        share = covariance / variance if variance > 0 else 0.0
        low = min(range(len(sinks)), key=lambda index: values[index])
        high = max(range(len(sinks)), key=lambda index: values[index])
        low_name = sinks[low]["names"].get(stage, sinks[low]["sink"] if stage == "net" else "-")
        high_name = sinks[high]["names"].get(stage, sinks[high]["sink"] if stage == "net" else "-")
        spread_core = percentile(values, 0.99) - percentile(values, 0.01)
        print(f"{stage:8} {min(values):7.3f} {mean:7.3f} {max(values):7.3f} {max(values) - min(values):7.3f} "
              f"{spread_core:7.3f} {share:9.2f}  {low_name} / {high_name}")
        table.append([stage, f"{min(values):.4f}", f"{mean:.4f}", f"{max(values):.4f}",
                      f"{max(values) - min(values):.4f}", f"{spread_core:.4f}", f"{share:.3f}", low_name, high_name])
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["stage", "min", "mean", "max", "spread", "spread_1_99", "variance_share",
                             "driver_at_min", "driver_at_max"])
            writer.writerows(table)

    print()
    print("by sector (hub): sinks, arrival min / 1% / mean / 99% / max, mean of hub, level2, level1, leaf, net")
    sectors = {}
    for sink in sinks:
        sectors.setdefault(sink["names"].get("hub", "-"), []).append(sink)
    for hub in sorted(sectors, key=lambda name: statistics.fmean(s["arrival"] for s in sectors[name])):
        members = sectors[hub]
        values = [sink["arrival"] for sink in members]
        means = [statistics.fmean(sink["stages"][stage] for sink in members)
                 for stage in ("hub", "level2", "level1", "leaf", "net")]
        print(f"  {hub:16} {len(members):5}  {min(values):.3f} {percentile(values, 0.01):.3f} "
              f"{statistics.fmean(values):.3f} {percentile(values, 0.99):.3f} {max(values):.3f}   "
              + " ".join(f"{mean:.3f}" for mean in means))

    print()
    print("by leaf driver kind: drivers, sinks, arrival min / mean / max")
    kinds = {}
    for sink in sinks:
        leaf = sink["names"].get("leaf", "-")
        kind = drivers[leaf]["kind"] if leaf in drivers else "-"
        kinds.setdefault((kind, sink["kind"]), []).append(sink)
    for key, members in sorted(kinds.items()):
        values = [sink["arrival"] for sink in members]
        count = len({sink["names"].get("leaf") for sink in members})
        print(f"  {key[0]:6} {key[1]:8} {count:5} {len(members):6}  {min(values):.3f} "
              f"{statistics.fmean(values):.3f} {max(values):.3f}")

    ordered = sorted(sinks, key=lambda sink: sink["arrival"])
    for title, chosen in (("earliest", ordered[:args.top]), ("latest", ordered[-args.top:])):
        print()
        print(f"{title} sinks: arrival, then " + ", ".join(STAGES))
        for sink in chosen:
            print(f"  {sink['arrival']:.3f} " + " ".join(f"{sink['stages'][stage]:.3f}" for stage in STAGES)
                  + f"  {sink['sink']} via {sink['names'].get('level2', '-')}, {sink['names'].get('level1', '-')}, "
                  f"{sink['names'].get('leaf', '-')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
