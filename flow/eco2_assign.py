#!/usr/bin/env python3
"""Spare cells for a mapped ECO cone: the gates in front of changed inputs first, then each register group with
its load multiplexers, then the other gates, each on the nearest free spare of its kind; exchanges then shorten
the wire that weak drivers carry, and a net still too long for its driver takes a spare buffer beside it."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts" / "checks"))
from netlist import Netlist, read_liberty_cells  # noqa: E402

# Weight of the wire on a net that reaches a gate in front of a changed input, in the exchanges
TIMED_WEIGHT = 3.0

# Nets of more pins than this (reset, scan enable) pull on no cell's place
PULL_FANOUT = 16
ROUNDS = 8
SPARE_FLOP = "sky130_fd_sc_hd__sdfrtp_1"

# Wire (spanning tree) at which a driver of size 1 reaches the 0.75 ns slew limit at ss, from the extracted first
# layouts: about 180 um for a cell with an output stage (and2_1 at 212 um gave 0.83 ns), 150 um for a NAND, a NOR
# or the spare flop (sdfrtp_1 at 195 um gave 0.78 ns) and 100 um for an AOI, OAI or a stack of three or four
# (o21ai_0 at 152 um gave 1.77 ns). Each load pin past the first counts as PIN_SPAN of wire. A longer net takes a
# spare buffer, and a stronger driver reaches further in proportion to its size.
BUFFER = "sky130_fd_sc_hd__buf_4"
BUFFER_SPAN = 180.0
WEAK_SPANS = [(re.compile(r"(a\d+oi|o\d+ai|and[34]|or[34]|nand[34]|nor[34])"), 100.0),
              (re.compile(r"(inv|nand2|nor2|clkinv|sdfrtp|dfrtp)_"), 150.0)]
PIN_SPAN = 10.0
MULTIPLEXER = "sky130_fd_sc_hd__mux2_1"

# A buffer further than this from the driver would only lengthen the driver's own wire, unless the driver can
# carry the way to it
BUFFER_REACH = 100.0

# Spares counted as near the cone
NEAR_RADIUS = 300.0

# Wire on via3 and above, which the ECO may not change: a layout net that gains a pin is routed again, so one of
# its equal nets without such wire is taken where there is one
FROZEN_WIRE = re.compile(r"\b(met4|met5|M3M4_PR\w*|M4M5_PR\w*|via3_\w+|via4_\w+)\b")


def read_def(path, sizes):
    """Cell centres in um and the pins of every net, from a DEF."""
    places = {}
    masters = {}
    pins = collections.defaultdict(list)
    spelled = {}
    frozen = set()
    scale = 1000.0
    section = None
    net = None
    connections = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    places[name.replace("\\", "")] = (int(x) / scale + width / 2, int(y) / scale + height / 2)
                    masters[name.replace("\\", "")] = master
                    spelled[name.replace("\\", "")] = name
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                    spelled[net] = match.group(1)
                    line = line[match.end():]
                    connections = True
                if net is None:
                    continue
                if connections:
                    head, plus, _ = line.partition("+")
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        pins[net].append((instance.replace("\\", ""), pin))
                    connections = not plus and ";" not in line
                if FROZEN_WIRE.search(line):
                    frozen.add(net)
                if ";" in line:
                    net = None
    return places, masters, pins, spelled, frozen


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def tree_length(points):
    """Length of the shortest Manhattan spanning tree, a closer guess of a routed net than its half-perimeter."""
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    waiting = list(points[1:])
    total = 0.0
    while waiting:
        length, point = min((min(manhattan(point, other) for other in reached), point) for point in waiting)
        total += length
        reached.append(point)
        waiting.remove(point)
    return total


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch.json of eco_cones.py")
    parser.add_argument("ports", help="ports of the cone module and their nets")
    parser.add_argument("mapped", help="the cone mapped onto the spare kinds")
    parser.add_argument("spares", help="list of spare cells (name, cell, module)")
    parser.add_argument("def_file", help="DEF of the start database")
    parser.add_argument("--lef", required=True, help="cell LEF, for the cell sizes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True, help="assignment as Tcl lists for the rewire stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    patch = json.loads(Path(arguments.patch).read_text())
    ports = json.loads(Path(arguments.ports).read_text())
    cells = read_liberty_cells(arguments.liberty)
    places, masters, net_pins, spelled, frozen = read_def(arguments.def_file, read_sizes(arguments.lef))
    mapped = Netlist(arguments.mapped, "eco2_cone")

    # Spares by kind, and the module of each. A used spare's inputs leave its module's tie nets, which are then
    # routed again on met1 to met3, so a module whose tie net has wire on via3 or above is left alone.
    spares = collections.defaultdict(list)
    module_of = {}
    held_modules = set()
    for line in Path(arguments.spares).read_text().split("\n"):
        if not line.strip():
            continue
        name, master, module = line.split()
        if name not in places:
            sys.exit(f"spare {name} is not in {arguments.def_file}")
        module_of[name] = int(module)
        if f"spare_{int(module):02d}_lo" in frozen or f"spare_{int(module):02d}_hi" in frozen:
            held_modules.add(int(module))
            continue
        spares[master].append(name)

    # Layout nets that a cell may join, each with every net of the same function
    equivalents = patch.get("equivalent_nets", {})
    complements = patch.get("complement_nets", {})

    def pin_places(net):
        return [places[instance] for instance, _ in net_pins.get(net, []) if instance in places]

    # Logical nets of the change: a name, its fixed pins, and the new cells on it
    new_registers = {register["name"]: register for register in patch["registers_added"]}
    port_net = {}
    for port, net in ports.items():
        port_net[mapped.net(port)] = net

    def logical(bit):
        """Net of the patch for a bit of the mapped module: a layout net, a net of the patch or a constant."""
        root = mapped.net(bit)
        if root.startswith("'"):
            return root
        if root in port_net:
            return port_net[root]
        return f"{arguments.prefix}w{root.strip('_')}"

    items = {}

    # Spare flops for the new registers; their outputs are the nets that the patch names after them
    for name, register in new_registers.items():
        if not re.fullmatch(r"sky130_fd_sc_hd__dfrtp_\d+", register["master"]):
            sys.exit(f"new register {name} is a {register['master']}; the spare flop has a reset and no set")
        pins = {}
        for pin, net in register["pins"].items():
            if isinstance(net, dict):
                if net.get("clock") != "pix_clk":
                    sys.exit(f"new register {name} is clocked by {net}, the spare flops by pix_clk")
                continue
            if net is not None:
                pins[pin] = net
        items[name] = {"kind": SPARE_FLOP, "pins": pins, "outputs": {"Q"}}

    # Mapped gates, less the inverters of layout nets whose complement the layout already has
    taken_from_layout = {}
    for name, (cell, pins) in sorted(mapped.instances.items()):
        info = cells[cell]
        connections = {pin: logical(bits[0]) for pin, bits in pins.items() if bits}
        outputs = {pin for pin in connections if info["pins"][pin][0] == "output"}
        if cell.startswith("sky130_fd_sc_hd__inv_") and connections["A"] in complements:
            taken_from_layout[connections["Y"]] = complements[connections["A"]]
            continue
        items[f"{arguments.prefix}cell_{name.strip('_')}"] = {"kind": cell, "pins": connections, "outputs": outputs}
    for item in items.values():
        for pin, net in item["pins"].items():
            item["pins"][pin] = taken_from_layout.get(net, net)

    # Changed register inputs: fixed pins on the nets that the cone drives
    reconnect = [(entry["instance"], entry["pin"], taken_from_layout.get(entry["net"], entry["net"]))
                 for entry in patch["reconnect"]]
    driven = {}
    for name, item in items.items():
        for pin in item["outputs"]:
            if pin in item["pins"]:
                driven[item["pins"][pin]] = name
    fixed_loads = collections.defaultdict(list)
    for instance, pin, net in reconnect:
        if instance not in places:
            sys.exit(f"cell {instance} of a changed pin is not in {arguments.def_file}")
        fixed_loads[net].append(places[instance])
    on_net = collections.defaultdict(list)
    for name, item in items.items():
        for net in item["pins"].values():
            on_net[net].append(name)

    # A net whose loads move to the cone keeps its new load itself, so that its driver stays in use
    losing = {entry["old_net"] for entry in patch["reconnect"]}

    def layout_choices(net):
        return [net] if net in losing else equivalents.get(net, [net])

    def is_layout(net):
        return not net.startswith("'") and net not in driven

    # Places: each cell at the mean of what it connects to, nearest pin of a layout net, in rounds so that new
    # cells pull on each other; cells that reach only new cells start at the middle of the others
    position = {}
    assigned = {}

    def reach(master):
        size = re.search(r"_(\d+)$", master)
        size = max(int(size.group(1)), 0.5) if size else 1.0
        base = master.replace("sky130_fd_sc_hd__", "")
        span = next((value for pattern, value in WEAK_SPANS if pattern.match(base)), BUFFER_SPAN)
        return span * size

    def layout_driver(net):
        for instance, pin in net_pins.get(net, []):
            master = masters.get(instance)
            if master in cells and cells[master]["pins"].get(pin, (None,))[0] == "output":
                return instance, master
        return None

    # A layout net whose driver is weak (an o21ai_0 of the read multiplexer, an or4_1) pulls the cell towards that
    # driver, as many times harder as the driver is weaker than a _1 cell with an output stage
    def target(name):
        points = []
        for pin, net in items[name]["pins"].items():
            if net.startswith("'"):
                continue
            if is_layout(net):
                choices = [point for choice in layout_choices(net) for point in pin_places(choice)]
                if not choices:
                    sys.exit(f"layout net {net} has no placed pin")
                if len(net_pins.get(net, [])) > PULL_FANOUT:
                    continue
                driver = layout_driver(net)
                if driver is not None and reach(driver[1]) < BUFFER_SPAN and driver[0] in places:
                    points += [places[driver[0]]] * round(2 * BUFFER_SPAN / reach(driver[1]))
                    continue
                here = position.get(name)
                points.append(min(choices, key=lambda point: manhattan(point, here)) if here else mean(choices))
            else:
                points += fixed_loads.get(net, [])
                for other in on_net[net]:
                    if other != name and other in position:
                        points.append(position[other])
        return mean(points) if points else None

    def settle(names):
        for _ in range(ROUNDS):
            for name in names:
                if name in assigned:
                    continue
                point = target(name)
                if point is not None:
                    position[name] = point
        waiting = [name for name in names if name not in position]
        placed = [position[name] for name in names if name in position]
        for name in waiting:
            position[name] = mean(placed)

    free = {kind: list(names) for kind, names in spares.items()}
    distance = {}
    wanted = {}
    group_of_flops = []

    def take(name):
        kind = items[name]["kind"]
        if not free.get(kind):
            sys.exit(f"no free spare {kind} left for {name}")
        point = position[name]
        spare = min(free[kind], key=lambda candidate: (manhattan(places[candidate], point), candidate))
        free[kind].remove(spare)
        assigned[name] = spare
        wanted[name] = point
        distance[name] = manhattan(places[spare], point)
        position[name] = places[spare]

    # Gates that drive a changed input go first, each between that input and the driver of the old net that it
    # takes over (the force multiplexers sit on a timed path into the row read), then the flops, then the rest.
    # The old driver is often a small cell of the read multiplexer, which can carry only a short wire.
    names = sorted(items)
    settle(names)
    middle = mean([position[name] for name in names])
    drivers_first = [name for name in names
                     if any(items[name]["pins"].get(pin) in fixed_loads for pin in items[name]["outputs"])]
    old_driver = collections.defaultdict(list)
    for entry in patch["reconnect"]:
        old_driver[taken_from_layout.get(entry["net"], entry["net"])] += [
            places[instance] for instance, pin in net_pins.get(entry["old_net"], [])
            if instance in places and instance in masters and masters[instance] in cells
            and cells[masters[instance]]["pins"].get(pin, (None,))[0] == "output"]
    for name in drivers_first:
        outputs = [items[name]["pins"].get(pin) for pin in items[name]["outputs"]]
        position[name] = mean([point for net in outputs for point in fixed_loads.get(net, []) + old_driver[net]])
        take(name)
    flops = [name for name in names if items[name]["kind"] == SPARE_FLOP]
    settle(names)

    # Register groups: the flops whose load multiplexers share a select (an enable), or, for flops without one,
    # whose outputs meet at the multiplexers of one select. A group with its multiplexers takes the spares nearest
    # its middle, so that it fills one or two modules and its enable runs to them alone.
    def select_of(name):
        item = items[name]
        return item["pins"].get("S") if item["kind"] == MULTIPLEXER else None
    load_mux = {}
    group_key = {}
    for name in flops:
        driver = driven.get(items[name]["pins"].get("D"))
        if driver and select_of(driver) and driver not in drivers_first:
            load_mux[name] = driver
            group_key[name] = select_of(driver)
            continue
        output = items[name]["pins"].get("Q")
        selects = sorted({select_of(other) for other in on_net.get(output, []) if select_of(other)})
        group_key[name] = selects[0] if selects else name
    groups = collections.defaultdict(list)
    for name in flops:
        groups[group_key[name]].append(name)
    for key in sorted(groups, key=lambda key: (-len(groups[key]), key)):
        members = groups[key] + [load_mux[name] for name in groups[key] if name in load_mux]
        anchor = mean([position[name] for name in members])
        for name in groups[key]:
            position[name] = anchor
            take(name)
        for name in members[len(groups[key]):]:
            position[name] = anchor
            take(name)
        group_of_flops.append((key, members))
    gates = [name for name in names if name not in flops and name not in drivers_first
             and name not in load_mux.values()]
    settle(gates)

    # Gates with the most placed neighbours go first; the rest settle again after each
    def anchored(name):
        count = 0
        for net in items[name]["pins"].values():
            if net.startswith("'"):
                continue
            count += is_layout(net) or bool(fixed_loads.get(net)) or any(
                other in assigned for other in on_net[net] if other != name)
        return count
    waiting = list(gates)
    while waiting:
        name = max(waiting, key=lambda candidate: (anchored(candidate), candidate))
        position[name] = target(name) or position[name]
        take(name)
        waiting.remove(name)
        settle(waiting)

    # Exchanges: a cell moves to a free spare of its kind, or trades places with a cell of its kind, where that
    # shortens the wire that the weakest drivers must carry. Each net costs its length over what its driver
    # reaches (a net within reach costs little), so that the moves spend the spare places where slew is short.
    def net_cost(net):
        if net.startswith("'") or len(net_pins.get(net, [])) > PULL_FANOUT:
            return 0.0
        points = [places[assigned[other]] for other in on_net.get(net, []) if other in assigned]
        points += fixed_loads.get(net, [])
        if net in driven:
            carried = reach(items[driven[net]]["kind"])
        else:
            driver = layout_driver(net)
            carried = reach(driver[1]) if driver else BUFFER_SPAN
            points += pin_places(net)
        length = tree_length(points) + PIN_SPAN * max(0, len(points) - 2)
        cost = max(0.0, length / carried - 1.0) + 0.05 * length / carried
        return cost * (TIMED_WEIGHT if timed & set(on_net.get(net, [])) else 1.0)

    def cost_of(names_moved):
        nets = {net for name in names_moved for net in items[name]["pins"].values()}
        return sum(net_cost(net) for net in nets)

    # Nets of the gates that drive a changed input lie on timed paths of the layout (the row read behind the force
    # multiplexers, the read-back into held_rdata), so their wire counts more
    timed = set(drivers_first)
    exchange_radius = 300.0
    exchanges = 0
    for _ in range(ROUNDS):
        improved = False
        for name in names:
            kind = items[name]["kind"]
            here = assigned[name]
            before = cost_of([name])
            best = (before - 1e-6, None, None)
            for candidate in free.get(kind, []):
                if manhattan(places[candidate], places[here]) > exchange_radius:
                    continue
                assigned[name] = candidate
                best = min(best, (cost_of([name]), candidate, None))
            assigned[name] = here
            for other in names:
                if other == name or items[other]["kind"] != kind:
                    continue
                if manhattan(places[assigned[other]], places[here]) > exchange_radius:
                    continue
                pair_before = cost_of([name, other])
                assigned[name], assigned[other] = assigned[other], here
                gain = cost_of([name, other]) - pair_before
                assigned[name], assigned[other] = here, assigned[name]
                best = min(best, (before + gain, None, other))
            if best[1] is not None:
                free[kind].remove(best[1])
                free[kind].append(here)
                assigned[name] = best[1]
            elif best[2] is not None:
                other = best[2]
                assigned[name], assigned[other] = assigned[other], here
            else:
                continue
            exchanges += 1
            improved = True
        if not improved:
            break
    for name in names:
        position[name] = places[assigned[name]]
        distance[name] = manhattan(places[assigned[name]], wanted[name])

    # Connections, with each layout net taken as its nearest equal net, and constants on the module's tie net
    connections = []
    new_nets = set()
    on_frozen = set()
    for name in names:
        spare = assigned[name]
        for pin, net in sorted(items[name]["pins"].items()):
            if net.startswith("'"):
                level = "lo" if net == "'0" else "hi"
                net = f"spare_{module_of[spare]:02d}_{level}"
            elif is_layout(net):
                net = min(layout_choices(net), key=lambda choice: (choice in frozen, min(
                    [manhattan(point, places[spare]) for point in pin_places(choice)] or [1e9])))
                if net in frozen:
                    on_frozen.add(net)
            else:
                new_nets.add(net)
            connections.append((spare, pin, net))

    # A net that its driver cannot carry over its new length takes the nearest free buf_4 beside that driver: a
    # new net moves all its loads to the buffer, and a layout net moves only its new spare pins, so that its old
    # loads keep their timing. The nets most over their driver's reach go first.
    def span(net):
        points = [places[spare] for spare, _, other in connections if other == net] + fixed_loads.get(net, [])
        if net not in new_nets:
            points += pin_places(net)
        return tree_length(points) + PIN_SPAN * max(0, len(points) - 2)

    item_of = {assigned[name]: name for name in names}
    candidates = []
    for net in sorted(new_nets):
        drivers = [spare for spare, pin, other in connections
                   if other == net and pin in items[item_of[spare]]["outputs"]]
        if drivers and items[item_of[drivers[0]]]["kind"] != BUFFER:
            kind = items[item_of[drivers[0]]]["kind"]
            candidates.append((span(net) / reach(kind), net, drivers[0], places[drivers[0]]))
    for net in sorted({other for _, _, other in connections} - new_nets):
        if net.startswith("'") or net.startswith("spare_"):
            continue
        driver = layout_driver(net)
        if driver is None:
            continue
        before = tree_length(pin_places(net))
        if span(net) - before < BUFFER_SPAN / 4 and span(net) <= reach(driver[1]) * 2:
            continue
        candidates.append((span(net) / reach(driver[1]), net, driver[0], places[driver[0]]))

    buffers = []
    unbuffered = []
    for ratio, net, driver, driver_place in sorted(candidates, key=lambda entry: (-entry[0], entry[1])):
        if ratio <= 1.0:
            continue
        length = span(net)
        # The driver keeps its old wire and gains the way to the buffer, which it must still carry
        kind = items[item_of[driver]]["kind"] if driver in item_of else masters[driver]
        stub = max(BUFFER_REACH, reach(kind) - (0.0 if net in new_nets else tree_length(pin_places(net))))
        buffer = min(free.get(BUFFER, []), key=lambda candidate: (manhattan(places[candidate], driver_place),
                                                                  candidate), default=None)
        # A buffer beyond that still serves where the driver's share of the wire stays well under its present one
        before = 0.0 if net in new_nets else tree_length(pin_places(net))
        if buffer is not None and manhattan(places[buffer], driver_place) > stub and \
                (manhattan(places[buffer], driver_place) + before) / reach(kind) < min(ratio, 1.5):
            stub = manhattan(places[buffer], driver_place)
        if buffer is None or manhattan(places[buffer], driver_place) > stub:
            unbuffered.append((net, length))
            continue
        free[BUFFER].remove(buffer)
        buffered = f"{net}_buffered"
        if net in new_nets:
            connections = [(other_spare, other_pin, buffered if other == net and other_spare != driver else other)
                           for other_spare, other_pin, other in connections]
            if net in fixed_loads:
                fixed_loads[buffered] = fixed_loads.pop(net)
                reconnect = [(instance, load_pin, buffered if other == net else other)
                             for instance, load_pin, other in reconnect]
        else:
            connections = [(other_spare, other_pin, buffered if other == net else other)
                           for other_spare, other_pin, other in connections]
        connections += [(buffer, "A", net), (buffer, "X", buffered)]
        new_nets.add(buffered)
        name = f"{arguments.prefix}buffer_{len(buffers)}"
        items[name] = {"kind": BUFFER, "pins": {"A": net, "X": buffered}, "outputs": {"X"}}
        assigned[name] = buffer
        item_of[buffer] = name
        distance[name] = manhattan(places[buffer], driver_place)
        names.append(name)
        buffers.append((net, buffer, length))

    # Half-perimeter of each new net, and of each layout net before and after its new pins
    net_points = collections.defaultdict(list)
    for spare, pin, net in connections:
        net_points[net].append(places[spare])
    for net, points in fixed_loads.items():
        net_points[net] += points
    for instance, pin, net in reconnect:
        if net not in new_nets and not net.startswith("'"):
            net_points[net].append(places[instance])

    # Names as the database keeps them: as the DEF spells them, and with brackets escaped in new names
    def word(name):
        return "{" + spelled.get(name, name.replace("[", "\\[").replace("]", "\\]")) + "}"

    lines = ["# Generated by flow/eco2_assign.py; do not edit."]
    lines.append("set eco2_new_nets {" + " ".join(word(net) for net in sorted(new_nets)) + "}")
    lines.append("set eco2_spares {")
    lines += [f"  {{{assigned[name]} {word(name)}}}" for name in names]
    lines.append("}")
    lines.append("set eco2_connect {")
    lines += [f"  {{{spare} {pin} {word(net)}}}" for spare, pin, net in connections]
    lines.append("}")
    lines.append("set eco2_reconnect {")
    lines += [f"  {{{word(instance)} {pin} {word(net)}}}" for instance, pin, net in reconnect]
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    kinds = collections.Counter(items[name]["kind"].replace("sky130_fd_sc_hd__", "") for name in names)
    modules = collections.Counter(module_of[assigned[name]] for name in names)
    total = sum(half_perimeter(net_points[net]) for net in new_nets)
    buffered = ", ".join(f"{net} ({length:.0f} um) by {buffer}" for net, buffer, length in buffers)
    near = []
    for kind, count in sorted(kinds.items()):
        within = sum(1 for spare in spares[f"sky130_fd_sc_hd__{kind}"]
                     if manhattan(places[spare], middle) <= NEAR_RADIUS)
        near.append(f"{kind} {count} of {within}" + (" (SHORT)" if count > within else ""))
    summary = [
        f"eco2 assign: {len(flops)} flops, {len(names) - len(flops) - len(buffers)} gates and {len(buffers)} buffers "
        f"on spares of {len(modules)} modules, {len(taken_from_layout)} inverters taken from the layout, "
        f"{exchanges} exchanges",
        "kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
        "modules: " + ", ".join(f"spare_{module:02d} {count}" for module, count in sorted(modules.items())),
        f"distance: mean {sum(distance.values()) / len(distance):.1f} um, largest {max(distance.values()):.1f} um "
        "(Manhattan, from the cell's place to its spare)",
        f"new nets: {len(new_nets)}, {total:.0f} um of half-perimeter",
        "buffered: " + (buffered or "none"),
        "long, no free buffer near the driver: "
        + (", ".join(f"{net} ({length:.0f} um)" for net, length in unbuffered) or "none"),
        "layout nets joined that have wire on via3 or above: " + (", ".join(sorted(on_frozen)) or "none"),
        "modules left alone, their tie nets having wire on via3 or above: "
        + (", ".join(f"spare_{module:02d}" for module in sorted(held_modules)) or "none"),
        "register groups: " + "; ".join(f"{len(members)} cells on " + ", ".join(
            sorted({f"spare_{module_of[assigned[name]]:02d}" for name in members})) for _, members in group_of_flops),
        f"needed of the spares within {NEAR_RADIUS:.0f} um of the cone's middle ({middle[0]:.0f}, {middle[1]:.0f}): "
        + ", ".join(near),
    ]
    report = summary + ["", f"{'cell':<34} {'spare':<20} {'distance':>9}"]
    report += [f"{name:<34} {assigned[name]:<20} {distance[name]:9.1f}" for name in names]
    report += ["", f"{'new net':<34} {'pins':>5} {'hpwl':>9}"]
    for net in sorted(new_nets):
        report.append(f"{net:<34} {len(net_points[net]):5d} {half_perimeter(net_points[net]):9.1f}")
    report += ["", f"{'layout net':<34} {'pins':>5} {'hpwl before':>12} {'hpwl after':>11}"]
    for net in sorted(set(net_points) - new_nets):
        before = pin_places(net)
        after = before + net_points[net]
        report.append(f"{net:<34} {len(after):5d} {half_perimeter(before) if before else 0.0:12.1f} "
                      f"{half_perimeter(after):11.1f}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
