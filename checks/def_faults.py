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


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shrink = commands.add_parser("shrink-core")
    shrink.add_argument("--fraction", type=float, default=0.25)
    narrow = commands.add_parser("narrow-strap")
    narrow.add_argument("net")
    narrow.add_argument("layer")
    narrow.add_argument("width", type=int, help="in DEF units")
    args = parser.parse_args()

    text = sys.stdin.read()
    change = {"shrink-core": shrink_core, "narrow-strap": narrow_strap}[args.command]
    sys.stdout.write(change(text, args))


if __name__ == "__main__":
    main()
