#!/usr/bin/env python3
"""DEF of the ECO layout: the edit stage's DEF with the routed nets and the components of the routing session."""

import argparse
import re
import sys


def sections(path):
    """Text before, each section's lines by name, and the order of the sections."""
    with open(path) as source:
        lines = source.read().split("\n")
    parts = {}
    order = []
    head = []
    current = None
    for line in lines:
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS|NONDEFAULTRULES|BLOCKAGES|GROUPS|REGIONS)\s+\d+\s*;",
                         line)
        if current is None and match:
            current = match.group(1)
            order.append(current)
            parts[current] = [line]
            continue
        if current is not None:
            parts[current].append(line)
            if re.match(rf"^END {current}\s*$", line):
                current = None
            continue
        order.append(line)
    return parts, order


def items(lines):
    """Entries of a section by name, each the list of its lines, in order."""
    entries = {}
    names = []
    current = None
    for line in lines[1:-1]:
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            names.append(current)
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
    return names, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", help="DEF of the edit stage, with every held wire")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="list of the nets that the routing session routed")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.nets) as source:
        routed_names = set(source.read().split())
    edit, order = sections(arguments.edit)
    routed, _ = sections(arguments.routed)

    # Components: the routing session adds antenna diodes and moves nothing
    edit_names, edit_components = items(edit["COMPONENTS"])
    routed_names_c, routed_components = items(routed["COMPONENTS"])
    for name in edit_names:
        if routed_components.get(name) != edit_components[name]:
            sys.exit(f"component {name} differs between the edit and the routing session")
    added = [name for name in routed_names_c if name not in edit_components]
    components = edit["COMPONENTS"][1:-1] + [line for name in added for line in routed_components[name]]
    edit["COMPONENTS"] = [f"COMPONENTS {len(edit_names) + len(added)} ;"] + components + ["END COMPONENTS"]

    # Nets: the routed ones from the routing session, the others as the edit stage left them
    net_names, edit_nets = items(edit["NETS"])
    _, routed_nets = items(routed["NETS"])
    # The list may name a net with its brackets escaped, as the DEF does, or plain, as the database does
    plain = {name.replace("\\", ""): name for name in edit_nets}
    routed_names = {name.replace("\\", "") for name in routed_names}
    unknown = sorted(name for name in routed_names if name not in plain)
    if unknown:
        sys.exit(f"{len(unknown)} routed nets not in the edit stage's DEF, such as {unknown[0]}")
    missing = sorted(name for name in routed_names if plain[name] not in routed_nets)
    if missing:
        sys.exit(f"{len(missing)} routed nets missing from the routing session, such as {missing[0]}")
    routed_names = {plain[name] for name in routed_names}
    body = []
    replaced = 0
    for name in net_names:
        if name in routed_names:
            body += routed_nets[name]
            replaced += 1
        else:
            body += edit_nets[name]
    edit["NETS"] = [edit["NETS"][0]] + body + ["END NETS"]

    with open(arguments.out, "w") as out:
        for part in order:
            if part in edit:
                out.write("\n".join(edit[part]) + "\n")
            else:
                out.write(part + "\n")
    print(f"eco splice: {replaced} nets and {len(added)} components from the routing session")
    return 0


if __name__ == "__main__":
    sys.exit(main())
