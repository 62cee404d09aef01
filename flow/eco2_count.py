#!/usr/bin/env python3
"""Nets whose wiring a metal-only ECO changed, from the start and final DEF: new nets, nets whose pins changed and
nets that the router moved, with the shapes changed on each layer. Fails if a cell or a special net changed."""

import argparse
import collections
import re
import sys

LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def read_vias(lef_path, def_text):
    """Cut layer of every via, from the technology LEF and the DEF's own vias."""
    cuts = {}
    via = None
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["VIA"]:
                via = words[1]
            elif words[:1] == ["END"] and via and words[1:2] == [via]:
                via = None
            elif via and words[:1] == ["LAYER"] and re.fullmatch(r"mcon|via\d?", words[1]):
                cuts[via] = words[1]
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.S | re.M):
            layers = re.findall(r"\b(mcon|via\d?)\b", body)
            if layers:
                cuts[name] = layers[0]
    return cuts


def sections(text):
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def entries(body):
    """Entries of a section by name, each its text up to the closing semicolon."""
    result = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.S | re.M):
        result[match.group(1)] = match.group(2)
    return result


def net_parts(text, cuts):
    """Pins of a net, and its shapes as (layer, statement) pairs."""
    head, _, routing = text.partition("+ ROUTED")
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
    shapes = collections.Counter()
    if routing:
        routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0]
        for statement in re.split(r"\bNEW\b", routing):
            statement = " ".join(statement.split())
            if not statement:
                continue
            words = statement.split()
            for word in words[1:]:
                if word in cuts:
                    shapes[(cuts[word], statement)] += 1
            if "RECT" in words or words.count("(") >= 2:
                shapes[(words[0], statement)] += 1
    return pins, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the final database")
    parser.add_argument("changed", help="changed nets of the rewire stage (name and kind)")
    parser.add_argument("--lef", required=True, help="technology LEF, for the via layers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="layers whose shapes may not change")
    arguments = parser.parse_args()

    with open(arguments.start) as source:
        start_text = source.read()
    with open(arguments.final) as source:
        final_text = source.read()
    start = sections(start_text)
    final = sections(final_text)
    cuts = read_vias(arguments.lef, start_text)
    cuts.update(read_vias(arguments.lef, final_text))
    kinds = {}
    with open(arguments.changed) as source:
        for line in source:
            if line.strip():
                name, kind = line.split()[:2]
                kinds[name] = kind

    # Cells, pins and special nets must stand as they were
    failures = []
    start_cells = entries(start["COMPONENTS"])
    final_cells = entries(final["COMPONENTS"])
    changed_cells = sorted(name for name in set(start_cells) | set(final_cells)
                           if " ".join(start_cells.get(name, "").split()) != " ".join(final_cells.get(name, "").split()))
    if changed_cells:
        failures.append(f"{len(changed_cells)} cells differ, such as {changed_cells[0]}")
    special_same = " ".join(start["SPECIALNETS"].split()) == " ".join(final["SPECIALNETS"].split())
    pins_same = " ".join(start["PINS"].split()) == " ".join(final["PINS"].split())
    if not special_same:
        failures.append("the special nets differ")
    if not pins_same:
        failures.append("the pins differ")

    # Nets by what changed
    start_nets = {name: net_parts(text, cuts) for name, text in entries(start["NETS"]).items()}
    final_nets = {name: net_parts(text, cuts) for name, text in entries(final["NETS"]).items()}
    removed = sorted(set(start_nets) - set(final_nets))
    if removed:
        failures.append(f"{len(removed)} nets removed, such as {removed[0]}")
    parts = collections.defaultdict(list)
    layers = collections.defaultdict(lambda: [0, 0, 0])
    for name, (pins, shapes) in final_nets.items():
        if name not in start_nets:
            part = "new"
        else:
            start_pins, start_shapes = start_nets[name]
            if pins != start_pins:
                part = "pins changed"
            elif shapes != start_shapes:
                part = "moved by the router" if name not in kinds else "rerouted, pins the same"
            else:
                continue
        parts[part].append(name)
        before = start_nets[name][1] if name in start_nets else collections.Counter()
        for layer in set(layer for layer, _ in before) | set(layer for layer, _ in shapes):
            added = sum((shapes - before)[key] for key in shapes if key[0] == layer)
            taken = sum((before - shapes)[key] for key in before if key[0] == layer)
            if added or taken:
                layers[layer][0] += 1
                layers[layer][1] += added
                layers[layer][2] += taken

    for layer in arguments.frozen:
        if layer in layers:
            failures.append(f"{layers[layer][0]} nets changed shapes on {layer}, which is frozen")
    total = sum(len(names) for names in parts.values())
    order = ["new", "pins changed", "rerouted, pins the same", "moved by the router"]
    lines = [f"nets_rerouted: {total}"]
    lines += [f"  {part}: {len(parts[part])}" for part in order]
    by_kind = collections.Counter(kinds.get(name, "none") for part in order[:3] for name in parts[part])
    lines.append("  of the rewire stage's kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))
    lines.append(f"cells changed: {len(changed_cells)}, special nets {'unchanged' if special_same else 'changed'}, "
                 f"pins {'unchanged' if pins_same else 'changed'}")
    lines.append("")
    lines.append(f"{'layer':<8} {'nets':>6} {'shapes added':>13} {'shapes removed':>15}")
    for layer in sorted(layers, key=lambda name: LAYERS.index(name) if name in LAYERS else len(LAYERS)):
        lines.append(f"{layer:<8} {layers[layer][0]:6d} {layers[layer][1]:13d} {layers[layer][2]:15d}")
    lines.append("")
    for part in order:
        lines.append(f"{part}:")
        lines += [f"  {name}" for name in sorted(parts[part])]
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
