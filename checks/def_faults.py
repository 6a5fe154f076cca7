#!/usr/bin/env python3
"""Plant one fault in a DEF, for the own checks' failing cases."""
import argparse
import fnmatch
import re
import sys

from scan_lengths import read_chains


def shrink_core(text, args):
    # The same cells then stand on a smaller core
    rows = list(re.finditer(r"(?m)^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text))
    if not rows:
        sys.exit("no rows in the DEF")
    heights = [int(row.group(1)) for row in rows]
    cut = min(heights) + args.fraction * (max(heights) - min(heights))
    dropped = [row for row in rows if int(row.group(1)) < cut]
    print(f"{len(dropped)} of {len(rows)} rows taken out below y {cut:.0f}", file=sys.stderr)
    for row in reversed(dropped):
        text = text[:row.start()] + text[row.end():]
    return text


def narrow_strap(text, args):
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    section = text[start:end]
    net = re.compile(r"(?ms)^\s*- " + re.escape(args.net) + r" .*?;\s*$")
    match = net.search(section)
    if not match:
        sys.exit(f"no special net {args.net}")
    wire = re.compile(r"((?:ROUTED|NEW)\s+" + re.escape(args.layer) + r"\s+)(\d+)")
    statement, count = wire.subn(lambda found: found.group(1) + str(args.width), match.group(0))
    if count == 0:
        sys.exit(f"{args.net} has no wire on {args.layer}")
    print(f"{count} wires of {args.net} on {args.layer} set {args.width} units wide", file=sys.stderr)
    section = section[:match.start()] + statement + section[match.end():]
    return text[:start] + section + text[end:]


def add_wire(text, args):
    # A 50 um wire on the layer joins the first routed net, or with --over the
    # first net that does not reach the macro, 10 um inside the macro's origin
    units = int(re.search(r"(?m)^UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS")
    end = text.index("\nEND NETS", start)
    section = text[start:end]
    origin = None
    if args.over:
        place = re.search(r"(?m)^\s*- (\S+) " + re.escape(args.over) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if not place:
            sys.exit(f"no placed {args.over}")
        macro = place.group(1)
        origin = (int(place.group(2)) + 10 * units, int(place.group(3)) + 10 * units)
    for match in re.finditer(r"(?ms)^\s*- (\S+) .*?;[ \t]*$", section):
        statement = match.group(0)
        routed = re.search(r"\+ ROUTED \S+ \( (-?\d+) (-?\d+)", statement)
        if args.over:
            if f"( {macro} " in statement:
                continue
            x, y = origin
        elif routed:
            x, y = int(routed.group(1)), int(routed.group(2))
        else:
            continue
        segment = f"{args.layer} ( {x} {y} ) ( {x + 50 * units} * )"
        addition = f" NEW {segment} ;" if routed else f"\n      + ROUTED {segment} ;"
        print(f"net {match.group(1)} gets a wire on {args.layer} at {x / units:.2f} {y / units:.2f} um", file=sys.stderr)
        statement = statement.rstrip()[:-1].rstrip() + addition
        section = section[:match.start()] + statement + section[match.end():]
        return text[:start] + section + text[end:]
    sys.exit("no net to add a wire to")


def raise_net(text, args):
    # The named net climbs by a via from its first routed point and runs
    # 10 um on the layer above
    units = int(re.search(r"(?m)^UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS")
    end = text.index("\nEND NETS", start)
    section = text[start:end]
    match = re.search(r"(?ms)^\s*- " + re.escape(def_name(args.net)) + r" .*?;[ \t]*$", section)
    if not match:
        sys.exit(f"no net {args.net}")
    statement = match.group(0)
    routed = re.search(r"\+ ROUTED (\S+) \( (-?\d+) (-?\d+)", statement)
    if not routed:
        sys.exit(f"net {args.net} is not routed")
    x, y = int(routed.group(2)), int(routed.group(3))
    addition = (f" NEW {args.from_layer} ( {x} {y} ) {args.via}"
                f" NEW {args.layer} ( {x} {y} ) ( * {y + 10 * units} ) ;")
    print(f"net {args.net} gets {args.via} and a wire on {args.layer} at {x / units:.2f} {y / units:.2f} um",
          file=sys.stderr)
    statement = statement.rstrip()[:-1].rstrip() + addition
    section = section[:match.start()] + statement + section[match.end():]
    return text[:start] + section + text[end:]


def move_pin(text, args):
    # The named pin's placement shifts along the edge by the given distance
    start = text.index("\nPINS")
    end = text.index("\nEND PINS", start)
    section = text[start:end]
    entry = re.compile(r"(- " + re.escape(args.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", re.S)
    match = entry.search(section)
    if not match:
        sys.exit(f"no placed pin {args.pin}")
    x, y = int(match.group(2)), int(match.group(3))
    moved = f"{match.group(1)}{x} {y + args.distance}"
    print(f"pin {args.pin} moved by {args.distance} units", file=sys.stderr)
    section = section[:match.start()] + moved + section[match.end():]
    return text[:start] + section + text[end:]


def pin_entries(text):
    start = text.index("\nPINS")
    end = text.index("\nEND PINS", start)
    place = re.compile(r"(- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", re.S)
    return start, end, place


def grow_die(text, args):
    # The die grows to the east and north, and the pins of its east and
    # north halves move with those edges
    units = int(re.search(r"(?m)^UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"(?m)^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    dx, dy = round(args.x * units), round(args.y * units)
    text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1 + dx} {y1 + dy} )" + text[die.end():]
    start, end, place = pin_entries(text)

    def shift(match):
        x, y = int(match.group(3)), int(match.group(4))
        x += dx if x > (x0 + x1) / 2 else 0
        y += dy if y > (y0 + y1) / 2 else 0
        return f"{match.group(1)}{x} {y}"

    section = place.sub(shift, text[start:end])
    print(f"die grown by {args.x:g} x {args.y:g} um, pins moved with their edges", file=sys.stderr)
    return text[:start] + section + text[end:]


def swap_pins(text, args):
    start, end, place = pin_entries(text)
    section = text[start:end]
    found = {match.group(2): match for match in place.finditer(section) if match.group(2) in (args.first, args.second)}
    if len(found) != 2:
        sys.exit(f"no placed pins {args.first} and {args.second}")
    first, second = found[args.first], found[args.second]
    places = {args.first: (second.group(3), second.group(4)), args.second: (first.group(3), first.group(4))}
    section = place.sub(lambda match: f"{match.group(1)}{' '.join(places[match.group(2)])}"
                        if match.group(2) in places else match.group(0), section)
    print(f"pins {args.first} and {args.second} swapped", file=sys.stderr)
    return text[:start] + section + text[end:]


# Names and connections
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def recount(text, section, change):
    return re.sub(r"(?m)^(%s )(\d+)( ;)" % section, lambda m: f"{m.group(1)}{int(m.group(2)) + change}{m.group(3)}",
                  text, count=1)


def component(text, name):
    match = re.search(r"(?m)^\s*- %s \S+ .*?;\n" % re.escape(def_name(name)), text)
    if not match:
        sys.exit(f"no component {name}")
    return match


def pin_term(inst, pin):
    return re.compile(r" \( %s %s \)" % (re.escape(def_name(inst)), re.escape(pin)))


def net_at(text, position):
    # The name of the net whose statement holds this position
    return text[text.rindex(";", 0, position) + 1:position].split()[1]


def disconnect(text, inst, pin):
    # Takes the pin off its net and gives the net's name
    start = text.index("\nNETS")
    term = pin_term(inst, pin)
    match = term.search(text, start)
    if not match:
        sys.exit(f"{inst}/{pin} is on no net")
    return text[:match.start()] + text[match.end():], net_at(text, match.start())


def connect(text, net, inst, pin):
    start = text.index("\nNETS")
    head = re.compile(r"(?m)^(\s*- %s)( )" % re.escape(net))
    match = head.search(text, start)
    if not match:
        sys.exit(f"no net {net}")
    return text[:match.end(1)] + f" ( {def_name(inst)} {pin} )" + text[match.end(1):]


def add_net(text, net, terms):
    end = text.index("\nEND NETS")
    statement = f"\n    - {net}" + "".join(f" ( {def_name(inst)} {pin} )" for inst, pin in terms) + " + USE SIGNAL ;"
    return recount(text[:end] + statement + text[end:], "NETS", 1)


def remove_cell(text, args):
    match = component(text, args.cell)
    text = recount(text[:match.start()] + text[match.end():], "COMPONENTS", -1)
    start = text.index("\nNETS")
    term = re.compile(r" \( %s \S+ \)" % re.escape(def_name(args.cell)))
    count = len(term.findall(text, start))
    print(f"{args.cell} removed with {count} connections", file=sys.stderr)
    return text[:start] + term.sub("", text[start:])


def connect_output(text, args):
    # The load leaves its net for a new one that the spare's output drives
    text, old = disconnect(text, args.load, args.load_pin)
    net = f"{args.cell}_{args.pin.lower()}"
    print(f"{args.load}/{args.load_pin} moved from {old} to {net}, driven by {args.cell}/{args.pin}", file=sys.stderr)
    return add_net(text, net, [(args.cell, args.pin), (args.load, args.load_pin)])


def net_of(text, inst, pin):
    start = text.index("\nNETS")
    match = pin_term(inst, pin).search(text, start)
    if not match:
        sys.exit(f"{inst}/{pin} is on no net")
    return net_at(text, match.start())


def stitch_spare(text, args):
    # The spare flop joins a chain between two neighbours of the chain list
    chain = [name for name, _clock in read_chains(args.chains).get(int(args.chain), [])]
    if args.position + 1 >= len(chain):
        sys.exit(f"chain {args.chain} has no flop after position {args.position}")
    previous, following = chain[args.position], chain[args.position + 1]
    text, _ = disconnect(text, following, "SCD")
    text, tie = disconnect(text, args.spare, "SCD")
    text = connect(text, net_of(text, previous, "Q"), args.spare, "SCD")
    print(f"{args.spare} stitched between {previous} and {following}, its SCD taken off {tie}", file=sys.stderr)
    for pin in args.join:
        text, tie = disconnect(text, args.spare, pin)
        net = net_of(text, previous, pin)
        text = connect(text, net, args.spare, pin)
        print(f"{args.spare}/{pin} moved from {tie} to {net}, as {previous}/{pin}", file=sys.stderr)
    text = add_net(text, f"{args.spare}_q", [(args.spare, "Q"), (following, "SCD")])
    if args.used:
        # Every pin of the spare on a net, in the spare check's pin=net form
        start = text.index("\nNETS")
        term = re.compile(r" \( %s (\S+) \)" % re.escape(def_name(args.spare)))
        pins = sorted(f"{match.group(1)}={unescape(net_at(text, match.start()))}"
                      for match in term.finditer(text, start))
        with open(args.used, "w") as file:
            file.write(" ".join([args.spare] + pins) + "\n")
        print(f"{args.spare} listed as used in {args.used}", file=sys.stderr)
    return text


def move_cell(text, args):
    units = int(re.search(r"(?m)^UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = component(text, args.cell)
    statement = match.group(0)
    place = re.search(r"\( (-?\d+) (-?\d+) \)", statement)
    x, y = round(args.x * units), round(args.y * units)
    if args.by:
        x, y = int(place.group(1)) + x, int(place.group(2)) + y
    print(f"{args.cell} moved to {x / units:.2f} {y / units:.2f} um", file=sys.stderr)
    statement = statement[:place.start()] + f"( {x} {y} )" + statement[place.end():]
    return text[:match.start()] + statement + text[match.end():]


def move_cells(text, args):
    # Every placed cell whose name matches the pattern moves by x and y
    units = int(re.search(r"(?m)^UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    section = text[start:end]
    place = re.compile(r"(?m)^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    moved = 0

    def shift(match):
        nonlocal moved
        if not fnmatch.fnmatchcase(unescape(match.group(2)), args.pattern):
            return match.group(0)
        moved += 1
        x = int(match.group(3)) + round(args.x * units)
        y = int(match.group(4)) + round(args.y * units)
        return f"{match.group(1)}{x} {y}{match.group(5)}"

    section = place.sub(shift, section)
    if moved == 0:
        sys.exit(f"no placed cell matches {args.pattern}")
    print(f"{moved} cells matching {args.pattern} moved by {args.x:g} {args.y:g} um", file=sys.stderr)
    return text[:start] + section + text[end:]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shrink = commands.add_parser("shrink-core")
    shrink.add_argument("--fraction", type=float, default=0.25)
    narrow = commands.add_parser("narrow-strap")
    narrow.add_argument("net")
    narrow.add_argument("layer")
    narrow.add_argument("width", type=int, help="in DEF units")
    wire = commands.add_parser("add-wire")
    wire.add_argument("layer")
    wire.add_argument("--over", metavar="MASTER", help="place the wire over this macro")
    raised = commands.add_parser("raise-net")
    raised.add_argument("net")
    raised.add_argument("--via", default="Via3_XY")
    raised.add_argument("--from-layer", default="Metal3")
    raised.add_argument("--layer", default="Metal4")
    pin = commands.add_parser("move-pin")
    pin.add_argument("pin")
    pin.add_argument("distance", type=int, help="in DEF units, along y")
    remove = commands.add_parser("remove-cell")
    remove.add_argument("cell")
    output = commands.add_parser("connect-output")
    output.add_argument("cell")
    output.add_argument("pin")
    output.add_argument("load")
    output.add_argument("load_pin")
    stitch = commands.add_parser("stitch-spare")
    stitch.add_argument("spare")
    stitch.add_argument("chains", help="the level's scan chain list")
    stitch.add_argument("chain")
    stitch.add_argument("position", type=int, help="of the flop that the spare follows")
    stitch.add_argument("--join", nargs="+", default=[], metavar="PIN",
                        help="spare pins that leave their tie for the previous flop's net on the same pin")
    stitch.add_argument("--used", metavar="FILE", help="write the spare's line of a used-spares list")
    move = commands.add_parser("move-cell")
    move.add_argument("cell")
    move.add_argument("x", type=float, help="um")
    move.add_argument("y", type=float, help="um")
    move.add_argument("--by", action="store_true", help="move by x and y, not to them")
    grow = commands.add_parser("grow-die")
    grow.add_argument("x", type=float, help="um")
    grow.add_argument("y", type=float, help="um")
    swap = commands.add_parser("swap-pins")
    swap.add_argument("first")
    swap.add_argument("second")
    cells = commands.add_parser("move-cells")
    cells.add_argument("pattern", help="instance names, as a glob")
    cells.add_argument("x", type=float, help="um")
    cells.add_argument("y", type=float, help="um")
    args = parser.parse_args()

    text = sys.stdin.read()
    change = {"shrink-core": shrink_core, "narrow-strap": narrow_strap, "add-wire": add_wire,
              "raise-net": raise_net,
              "move-pin": move_pin, "remove-cell": remove_cell, "connect-output": connect_output,
              "stitch-spare": stitch_spare, "move-cell": move_cell, "move-cells": move_cells,
              "grow-die": grow_die, "swap-pins": swap_pins}[args.command]
    sys.stdout.write(change(text, args))


if __name__ == "__main__":
    main()
