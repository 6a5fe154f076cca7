#!/usr/bin/env python3
"""Plant one fault in a DEF, for the own checks' failing cases."""
import argparse
import re
import sys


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
    pin = commands.add_parser("move-pin")
    pin.add_argument("pin")
    pin.add_argument("distance", type=int, help="in DEF units, along y")
    args = parser.parse_args()

    text = sys.stdin.read()
    change = {"shrink-core": shrink_core, "narrow-strap": narrow_strap, "add-wire": add_wire,
              "move-pin": move_pin}[args.command]
    sys.stdout.write(change(text, args))


if __name__ == "__main__":
    main()
