#!/usr/bin/env python3
"""Spare groups and metal revision pairs of a placed or routed level."""

import argparse
import re
import sys
from collections import defaultdict

from scan_lengths import read_chains

GROUP_CELLS = {
    "flop_0": "sg13g2_sdfrbpq_1", "flop_1": "sg13g2_sdfrbpq_1",
    "inv_0": "sg13g2_inv_2", "inv_1": "sg13g2_inv_2",
    "nand_0": "sg13g2_nand2_2", "nand_1": "sg13g2_nand2_2",
    "nor_0": "sg13g2_nor2_2", "nor_1": "sg13g2_nor2_2",
    "aoi": "sg13g2_a21oi_1", "mux": "sg13g2_mux2_1", "xor": "sg13g2_xor2_1", "buf": "sg13g2_buf_4",
    "tie_0": "sg13g2_tielo", "tie_1": "sg13g2_tielo", "tie_2": "sg13g2_tielo", "tie_3": "sg13g2_tielo",
}
FLOPS = ("flop_0", "flop_1")
TIES = ("tie_0", "tie_1", "tie_2", "tie_3")
TIE_PIN = "L_LO"
CLOCK_PIN = "CLK"
TIE_FANOUT = 8
SPARE = re.compile(r"^spare_(\d\d)_(\w+)$")
REVISION = re.compile(r"^u_regport\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
REVISION_CELLS = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}

# Clock and scan paths pass these unchanged
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp\w*$")
SCAN_INPUT = re.compile(r"^(SCD|scan_in\w*(\[\d+\])?)$")

SHOWN = 10


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Kit and macro views
def read_lefs(paths):
    masters = {}
    sites = {}
    layers = []
    vias = {}
    for path in paths:
        macro = pin = site = None
        properties = False
        block = via = None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            # Layer and via definitions of the technology, in order
            if block is not None:
                if words == ["END", block]:
                    block = via = None
                elif via is not None and words[0].upper() == "LAYER" and len(words) > 1:
                    vias[via].add(words[1])
                continue
            if macro is None and site is None:
                keyword = words[0].upper()
                if keyword == "LAYER" and len(words) == 2:
                    layers.append(words[1])
                    block = words[1]
                    continue
                if keyword == "VIA" and len(words) >= 2 and words[-1] != ";":
                    via = block = words[1]
                    vias[via] = set()
                    continue
                if keyword in ("VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                    block = words[1]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "MACRO":
                    macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                    masters[words[1]] = macro
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                continue
            if site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words == ["END", site]:
                    site = None
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif words == ["END", pin]:
                    pin = None
                continue
            if words[0] == "CLASS" and not macro["class"]:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words == ["END", macro["name"]]:
                macro = None
    return masters, sites, layers, vias


# Layout
def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
WIRE_WORDS = {"RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def path_boxes(points, width):
    # Each segment of a special wire, with its ends extended by half its width
    boxes = []
    half = width // 2
    x, y = None, None
    previous = None
    for px, py in points:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if previous:
            x0, y0 = previous
            boxes.append((min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half))
        previous = (x, y)
    return boxes


def read_def(path, strap_layer):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SystemExit(f"FAIL  layout: no UNITS in {path}")
    layout = {"dbu": int(units.group(1)), "cells": {}, "rows": [], "blockages": [], "fences": [],
              "straps": [], "ports": {}, "nets": defaultdict(list), "pin_net": {}, "vias": {},
              "wiring": {}}

    for statement in statements(section(text, "VIAS")):
        name = statement.split()[1]
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        layers = set(found.groups()) if found else set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
        layout["vias"][name] = layers

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        site, x, y, orient, columns, rows, step_x, step_y = match.groups()
        layout["rows"].append((site, int(x), int(y), int(columns), int(rows), int(step_x), int(step_y)))

    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split(None, 3)
        placed = place.search(statement)
        cell = {"master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
        if placed:
            cell.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)),
                        orient=placed.group(4))
        layout["cells"][unescape(words[1])] = cell

    for statement in statements(section(text, "PINS")):
        name = unescape(statement.split()[1])
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        layout["ports"][name] = direction.group(1) if direction else "INPUT"

    for statement in statements(section(text, "BLOCKAGES")):
        if not statement[1:].split()[0] == "PLACEMENT":
            continue
        kind = "partial" if "PARTIAL" in statement else "soft" if "SOFT" in statement else "hard"
        for rect in RECT.finditer(statement):
            layout["blockages"].append((kind, tuple(int(v) for v in rect.groups())))

    # A region without a type is a fence to the placer, as the flow makes them
    for statement in statements(section(text, "REGIONS")):
        if re.search(r"\+\s+TYPE\s+GUIDE", statement):
            continue
        name = unescape(statement.split()[1])
        for rect in RECT.finditer(statement.split("+")[0]):
            layout["fences"].append((name, tuple(int(v) for v in rect.groups())))

    wire = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\S+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|STYLE|MASK)\s+\S+)*)"
                      r"((?:\s*\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\))+)")
    shape = re.compile(r"\+\s*RECT\s+(\S+)\s+" + RECT.pattern)
    for statement in statements(section(text, "SPECIALNETS")):
        net = unescape(statement.split()[1])
        for match in wire.finditer(statement):
            if match.group(1) != strap_layer:
                continue
            points = POINT.findall(match.group(4))
            for box in path_boxes(points, int(match.group(2))):
                layout["straps"].append((net, box))
        for match in shape.finditer(statement):
            if match.group(1) == strap_layer:
                layout["straps"].append((net, tuple(int(v) for v in match.groups()[1:])))

    term = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in statements(section(text, "NETS")):
        head = statement.split("+", 1)[0]
        words = head.split(None, 2)
        net = unescape(words[1])
        routed = ROUTING.search(statement)
        if routed:
            layout["wiring"][net] = statement[routed.start():]
        for owner, pin in term.findall(words[2] if len(words) > 2 else ""):
            if owner == "PIN":
                layout["nets"][net].append(("PIN", unescape(pin)))
            else:
                owner, pin = unescape(owner), unescape(pin)
                layout["nets"][net].append((owner, pin))
                layout["pin_net"][(owner, pin)] = net
    return layout


class Level:
    """The layout with its views: sizes, pin directions, drivers and loads."""

    def __init__(self, layout, masters, sites):
        self.layout = layout
        self.masters = masters
        self.sites = sites
        self.dbu = layout["dbu"]
        missing = sorted({c["master"] for c in layout["cells"].values()} - set(masters))
        if missing:
            raise SystemExit(f"FAIL  views: no LEF view of {', '.join(missing[:5])}")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, terms in layout["nets"].items():
            for owner, pin in terms:
                if owner == "PIN":
                    direction = layout["ports"].get(pin, "INPUT")
                    if direction == "INPUT":
                        self.drivers[net].append(("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = self.direction(owner, pin)
                if direction == "OUTPUT":
                    self.drivers[net].append((owner, pin))
                elif direction == "INPUT":
                    self.loads[net].append((owner, pin))

    def master(self, name):
        return self.masters[self.layout["cells"][name]["master"]]

    def direction(self, name, pin):
        found = self.master(name)["pins"].get(pin)
        if not found or found["use"] in ("POWER", "GROUND"):
            return None
        return found["direction"]

    def pins(self, name, direction):
        return [pin for pin, found in self.master(name)["pins"].items()
                if found["direction"] == direction and found["use"] not in ("POWER", "GROUND")]

    def net(self, name, pin):
        return self.layout["pin_net"].get((name, pin))

    def box(self, name):
        cell = self.layout["cells"][name]
        width, height = (round(v * self.dbu) for v in self.master(name)["size"])
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)

    def um(self, value):
        return value / self.dbu

    # A clock pin's root, through repeaters and clock gates
    def clock_root(self, net):
        gated = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, gated
            owner, pin = drivers[0]
            if owner == "PIN":
                return pin, gated
            master = self.layout["cells"][owner]["master"]
            if CLOCK_GATE.match(master):
                gated = True
                net = self.net(owner, CLOCK_PIN)
            elif REPEATER.match(master):
                net = self.net(owner, "A")
            else:
                return f"{owner}/{pin}", gated
        return None, gated

    # The first scan input or port that a net reaches through repeaters
    def scan_reach(self, net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "PIN":
                    return f"port {pin}"
                if SCAN_INPUT.match(pin):
                    return f"{owner}/{pin}"
                if REPEATER.match(self.layout["cells"][owner]["master"]):
                    pending.extend(self.net(owner, out) for out in self.pins(owner, "OUTPUT"))
        return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_used(path):
    used = {}
    try:
        lines = open(path).readlines()
    except OSError as error:
        raise SystemExit(f"FAIL  used spares: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) == 1:
            raise SystemExit(f"FAIL  used spares: {path}:{number}: {words[0]} has no pin=net")
        connections = {}
        for word in words[1:]:
            if "=" not in word:
                raise SystemExit(f"FAIL  used spares: {path}:{number}: '{word}' is not pin=net")
            pin, net = word.split("=", 1)
            connections[pin] = net
        used[words[0]] = connections
    return used


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, faults, detail, shown=SHOWN):
        if faults:
            self.failed += 1
            for fault in faults[:shown]:
                print(f"FAIL  {name}: {fault}")
            if len(faults) > shown:
                print(f"note  {name}: {len(faults) - shown} more")
            count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
            print(f"FAIL  {name}: {count} against {detail}")
        else:
            print(f"PASS  {name}: {detail}")


def check(args):
    masters, sites, layers, vias = read_lefs(args.lef)
    layout = read_def(args.def_file, args.strap_layer)
    level = Level(layout, masters, sites)
    cells = layout["cells"]
    chained = None
    if args.chains:
        chained = {name for entries in read_chains(args.chains).values() for name, _clock in entries}
    used = read_used(args.used) if args.used else {}
    report = Report()

    groups = defaultdict(dict)
    strays = []
    for name in cells:
        match = SPARE.match(name)
        if match and match.group(2) in GROUP_CELLS:
            groups[match.group(1)][match.group(2)] = name
        elif match:
            strays.append(name)

    # Used spares, held to their listed connections
    used_faults = []
    for name, connections in sorted(used.items()):
        if name not in cells or not SPARE.match(name):
            used_faults.append(f"{name} is not a spare cell of {args.def_file}")
            continue
        for pin, net in sorted(connections.items()):
            found = level.net(name, pin)
            if found != net:
                used_faults.append(f"{name}/{pin} on {found or 'no net'}, listed {net}")
    if args.used:
        report.item("used spares", used_faults, f"{len(used)} cells held to their listed connections")

    # Clock of every spare flop
    roots = {}
    for group, members in groups.items():
        for cell in FLOPS:
            if cell in members:
                roots[members[cell]] = level.clock_root(level.net(members[cell], CLOCK_PIN))
    registers = {}
    for name, cell in cells.items():
        master = masters[cell["master"]]
        if (SPARE.match(name) or CLOCK_GATE.match(cell["master"]) or CLOCK_PIN not in master["pins"]
                or master["pins"].get("Q", {}).get("direction") != "OUTPUT"):
            continue
        registers[name] = level.clock_root(level.net(name, CLOCK_PIN))[0]
    register_roots = set(registers.values()) - {None}

    # Table of groups
    print(f"{'group':<10} {'x_um':>9} {'y_um':>9}  {'clock':<36} {'cells':>5}")
    group_clocks = {}
    for group in sorted(groups):
        members = groups[group]
        boxes = [level.box(name) for name in members.values()]
        clocks = sorted({roots[members[cell]][0] or "none" for cell in FLOPS if cell in members})
        group_clocks[group] = clocks
        print(f"spare_{group:<4} {level.um(min(b[0] for b in boxes)):9.2f} {level.um(min(b[1] for b in boxes)):9.2f}"
              f"  {' '.join(clocks) or 'none':<36} {len(members):5d}")

    # Count
    wanted = {f"{index:02d}" for index in range(args.groups)}
    faults = [f"spare_{group} missing" for group in sorted(wanted - set(groups))]
    faults += [f"spare_{group} not planned" for group in sorted(set(groups) - wanted)]
    report.item("group count", faults, f"{len(groups)} groups, {args.groups} planned")

    # Cells and masters
    faults = [f"{name} is no planned cell" for name in sorted(strays)]
    for group in sorted(groups):
        members = groups[group]
        for cell, master in GROUP_CELLS.items():
            name = f"spare_{group}_{cell}"
            if cell not in members:
                faults.append(f"spare_{group} lacks {name}")
            elif cells[name]["master"] != master:
                faults.append(f"{name} is {cells[name]['master']}, planned {master}")
            elif cells[name]["status"] != "FIXED":
                faults.append(f"{name} is {cells[name]['status']}, not FIXED")
    report.item("group cells", faults, f"{len(GROUP_CELLS)} cells a group with the planned masters, FIXED")

    # Tied inputs
    faults = []
    inputs = ties = 0
    tie_nets = {}
    for group in sorted(groups):
        members = groups[group]
        nets = {level.net(members[cell], TIE_PIN) for cell in TIES if cell in members} - {None}
        tie_nets[group] = nets
        for cell, name in sorted(members.items()):
            if name in used or cell in TIES:
                continue
            for pin in level.pins(name, "INPUT"):
                if cell in FLOPS and pin == CLOCK_PIN:
                    continue
                inputs += 1
                net = level.net(name, pin)
                if net not in nets:
                    faults.append(f"{name}/{pin} on {net or 'no net'}, not a tie net of spare_{group}")
        for net in sorted(nets):
            ties += 1
            loads = level.loads.get(net, [])
            if len(loads) > TIE_FANOUT:
                faults.append(f"{net} drives {len(loads)} inputs, more than {TIE_FANOUT}")
            outside = [f"{owner}/{pin}" for owner, pin in loads if not owner.startswith(f"spare_{group}_")]
            if outside:
                faults.append(f"{net} of spare_{group} drives {outside[0]} outside the group")
            if len(level.drivers.get(net, [])) != 1:
                faults.append(f"{net} has {len(level.drivers[net])} drivers")
    report.item("tied inputs", faults, f"{inputs} inputs on {ties} tie nets of their own group, "
                f"at most {TIE_FANOUT} a tie")

    # Unconnected outputs
    faults = []
    outputs = 0
    for group in sorted(groups):
        for cell, name in sorted(groups[group].items()):
            if name in used or cell in TIES:
                continue
            for pin in level.pins(name, "OUTPUT"):
                outputs += 1
                net = level.net(name, pin)
                loads = level.loads.get(net, []) if net else []
                if loads:
                    owner, load = loads[0]
                    count = f"{len(loads)} load" + ("s" if len(loads) > 1 else "")
                    faults.append(f"{name}/{pin} drives {count} on {net}, first {owner}/{load}")
    report.item("outputs", faults, f"{outputs} outputs unconnected or without a load")

    # Scan chains
    faults = []
    flops = 0
    for group in sorted(groups):
        members = groups[group]
        for cell in FLOPS:
            name = members.get(cell)
            if not name or name in used:
                continue
            flops += 1
            if chained is not None and name in chained:
                faults.append(f"{name} is in the chain list")
            reach = level.scan_reach(level.net(name, "Q"))
            if reach:
                faults.append(f"{name}/Q reaches {reach}")
            for pin in ("SCD", "SCE"):
                if level.net(name, pin) not in tie_nets[group]:
                    faults.append(f"{name}/{pin} on {level.net(name, pin) or 'no net'}, not tied")
    source = f"{len(chained)} names in {args.chains}" if chained is not None else "no chain list given"
    report.item("chains", faults, f"{flops} flops outside every chain ({source})")

    # Clocks
    faults = []
    for name, (root, gated) in sorted(roots.items()):
        if root is None:
            faults.append(f"{name}/{CLOCK_PIN} on no clock (net {level.net(name, CLOCK_PIN) or 'none'})")
        elif root not in register_roots:
            faults.append(f"{name}/{CLOCK_PIN} traces to {root}, which clocks no register")
        if gated:
            faults.append(f"{name}/{CLOCK_PIN} is behind a clock gate")
    for group, clocks in sorted(group_clocks.items()):
        if len(clocks) > 1:
            faults.append(f"spare_{group} flops on {' and '.join(clocks)}")
    report.item("clocks", faults, f"{len(roots)} flops on ungated clocks: "
                f"{', '.join(sorted({r for r, _ in roots.values() if r}))}")

    # Keep-outs
    rows = defaultdict(list)
    for site, x, y, columns, row_count, step_x, step_y in layout["rows"]:
        width, height = (round(v * level.dbu) for v in sites.get(site, (0.0, 0.0)))
        for index in range(row_count):
            row_y = y + index * step_y
            rows[row_y].append((x, x + max(columns - 1, 0) * step_x + width, row_y + height))
    halo_x, halo_y = (round(v * level.dbu) for v in args.halo)
    macros = []
    for name, cell in cells.items():
        if masters[cell["master"]]["class"] == "BLOCK":
            x0, y0, x1, y1 = level.box(name)
            macros.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    faults = []
    crossing = set()
    spare_count = 0
    for group in sorted(groups):
        for name in sorted(groups[group].values()):
            spare_count += 1
            box = level.box(name)
            if not any(x0 <= box[0] and box[2] <= x1 and box[3] <= top for x0, x1, top in rows.get(box[1], [])):
                faults.append(f"{name} at {level.um(box[0]):.2f} {level.um(box[1]):.2f} is outside every row")
            for macro, area in macros:
                if overlaps(box, area):
                    faults.append(f"{name} overlaps {macro} with its halo")
            for kind, area in layout["blockages"]:
                if overlaps(box, area):
                    faults.append(f"{name} overlaps a {kind} placement blockage at "
                                  f"{level.um(area[0]):.2f} {level.um(area[1]):.2f}")
            for fence, area in layout["fences"]:
                if overlaps(box, area):
                    faults.append(f"{name} lies in fence {fence}")
            for net, area in layout["straps"]:
                if not overlaps(box, area):
                    continue
                if args.straps_allowed_west_of is not None and level.um(box[2]) <= args.straps_allowed_west_of:
                    crossing.add(group)
                else:
                    faults.append(f"{name} lies under a {net} strap on {args.strap_layer} at x "
                                  f"{level.um(area[0]):.2f}")
    report.item("keep-outs", faults, f"{spare_count} cells in rows and clear of macros ({len(macros)}, "
                f"halo {args.halo[0]:g} x {args.halo[1]:g} um), placement blockages ({len(layout['blockages'])}), "
                f"fences ({len(layout['fences'])}) and {args.strap_layer} straps ({len(layout['straps'])} segments)")
    if crossing:
        print(f"note  keep-outs: groups west of x {args.straps_allowed_west_of:g} um stand across a strap, as allowed there: "
              + " ".join(f"spare_{group}" for group in sorted(crossing)))

    # Register distance
    origins = defaultdict(list)
    for group, members in groups.items():
        for name in members.values():
            cell = cells[name]
            for clock in group_clocks[group]:
                origins[clock].append((cell["x"], cell["y"], f"spare_{group}"))
    faults = []
    worst = None
    unclocked = 0
    for name, root in sorted(registers.items()):
        if root is None:
            unclocked += 1
            continue
        x, y = cells[name]["x"], cells[name]["y"]
        distance, group = min(((abs(x - gx) + abs(y - gy), g) for gx, gy, g in origins.get(root, [])),
                              default=(None, None))
        if distance is None:
            faults.append((float("inf"), f"{name} on {root}, which no group is on"))
            continue
        distance = level.um(distance)
        if worst is None or distance > worst[0]:
            worst = (distance, name, group, root)
        if distance > args.reach:
            faults.append((distance, f"{name} at {distance:.1f} um from {group} on {root}"))
    faults.sort(key=lambda fault: -fault[0])
    if unclocked:
        print(f"note  register distance: {unclocked} registers on no clock left out")
    worst_text = (f"worst {worst[1]} at {worst[0]:.1f} um from {worst[2]} on {worst[3]}"
                  if worst else "no register")
    report.item("register distance", [text for _, text in faults],
                f"{worst_text}, {len(registers) - unclocked} registers, limit {args.reach:g} um")

    # Metal revision
    pairs = defaultdict(dict)
    for name in cells:
        match = REVISION.match(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = name
    if args.revision_bits or pairs:
        check_pairs(level, pairs, args.revision_bits, report)
    else:
        print("note  revision pairs: none at this level, none planned")

    # Tie wiring
    owners = []
    for bit in sorted(pairs):
        for side in ("high", "low"):
            name = pairs[bit].get(side)
            net = level.net(name, REVISION_CELLS[side][1]) if name else None
            if net:
                owners.append((net, f"revision bit {bit}"))
    for group in sorted(groups):
        owners += [(net, f"spare_{group}") for net in sorted(tie_nets[group])]
    check_tie_wiring(level, owners, layers, {**vias, **layout["vias"]}, args, report)

    print("RESULT PASS" if report.failed == 0 else f"RESULT FAIL ({report.failed} failed)")
    return 1 if report.failed else 0


def wiring_layers(wiring, vias):
    # Layers of every wire and via of a net's routing, and any word not understood
    used = set()
    unknown = set()
    for piece in re.split(r"\bNEW\b|" + ROUTING.pattern, wiring)[1:]:
        piece = re.split(r"\+\s*[A-Z]", piece, maxsplit=1)[0]
        words = re.sub(r"\([^)]*\)", " ", piece).split()
        if not words:
            unknown.add("(empty segment)")
            continue
        used.add(words[0])
        for word in words[1:]:
            if word in vias:
                used |= vias[word]
            elif word not in WIRE_WORDS and not re.fullmatch(r"-?\d+", word):
                unknown.add(word)
    return used, unknown


def check_tie_wiring(level, owners, layers, vias, args, report):
    if args.tie_top_layer not in layers:
        raise SystemExit(f"FAIL  tie wiring: {args.tie_top_layer} is no layer of the technology views")
    highest = layers.index(args.tie_top_layer)
    wired = [net for net, _owner in owners if net in level.layout["wiring"]]
    if not wired and not args.routed:
        print(f"note  tie wiring: no tie net is routed in this layout, so wiring is judged only on routed ones "
              f"(--routed)")
        return
    faults = []
    for net, owner in owners:
        wiring = level.layout["wiring"].get(net)
        if wiring is None:
            if args.routed and level.loads.get(net):
                faults.append(f"{net} of {owner} is not routed")
            continue
        used, unknown = wiring_layers(wiring, vias)
        if unknown:
            faults.append(f"{net} of {owner}: routing not understood ({', '.join(sorted(unknown))})")
        above = sorted((layer for layer in used if layer not in layers or layers.index(layer) > highest),
                       key=lambda layer: layers.index(layer) if layer in layers else len(layers))
        if above:
            faults.append(f"{net} of {owner} reaches {', '.join(above)}")
    report.item("tie wiring", faults, f"{len(owners)} tie and revision nets, {len(wired)} routed, "
                f"none above {args.tie_top_layer}", shown=len(faults))


def check_pairs(level, pairs, bits, report):
    cells = level.layout["cells"]
    print(f"{'bit':<4} {'high_x_um':>10} {'high_y_um':>10} {'low_x_um':>10} {'low_y_um':>10}  driver")
    faults = []
    for bit in sorted(set(pairs) | set(range(bits))):
        members = pairs.get(bit, {})
        drivers = []
        places = []
        for side in ("high", "low"):
            name = members.get(side)
            master, pin = REVISION_CELLS[side]
            if not name:
                faults.append(f"bit {bit} lacks its tie-{side} cell")
                places += ["-", "-"]
                continue
            cell = cells[name]
            places += [f"{level.um(cell['x']):.2f}", f"{level.um(cell['y']):.2f}"]
            if cell["master"] != master:
                faults.append(f"{name} is {cell['master']}, planned {master}")
                continue
            net = level.net(name, pin)
            if net and level.loads.get(net):
                drivers.append(side)
                if len(level.drivers[net]) != 1:
                    faults.append(f"bit {bit} net {net} has {len(level.drivers[net])} drivers")
        print(f"{bit:<4} {places[0]:>10} {places[1]:>10} {places[2]:>10} {places[3]:>10}  "
              f"{' and '.join(drivers) or 'none'}")
        if len(drivers) != 1:
            faults.append(f"bit {bit} is driven by {' and '.join(drivers) or 'neither cell'} of its pair")
        if len(members) == 2 and bit < bits:
            high, low = (level.box(members[side]) for side in ("high", "low"))
            if not (high[1] == low[1] and (high[2] == low[0] or low[2] == high[0])):
                faults.append(f"bit {bit} cells do not abut in one row: tie-high at "
                              f"{level.um(high[0]):.2f} {level.um(high[1]):.2f}, tie-low at "
                              f"{level.um(low[0]):.2f} {level.um(low[1]):.2f}")
        if bit >= bits:
            faults.append(f"bit {bit} not planned ({bits} bits)")
    report.item("revision pairs", faults, f"{len(pairs)} pairs of {bits} bits, each bit driven by one cell "
                f"of an abutting pair")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro views")
    parser.add_argument("--chains", help="the level's scan chain list")
    parser.add_argument("--halo", nargs=2, type=float, required=True, metavar=("X_UM", "Y_UM"))
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--groups", type=int, required=True, help="groups planned")
    parser.add_argument("--revision-bits", type=int, default=0)
    parser.add_argument("--straps-allowed-west-of", type=float, metavar="X_UM",
                        help="cells wholly west of this x may stand under a strap")
    parser.add_argument("--reach", type=float, default=300.0, help="um from a register to a group on its clock")
    parser.add_argument("--used", help="spares used by a metal change: instance and pin=net pairs a line")
    parser.add_argument("--tie-top-layer", default="Metal3", help="highest layer of a tie or revision net")
    parser.add_argument("--routed", action="store_true", help="the layout is routed: every tie net with a load "
                        "must have wiring")
    args = parser.parse_args()
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
