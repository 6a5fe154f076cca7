#!/usr/bin/env python3
"""Plant one fault in a scan chain list, for the floorplan check's failing case."""
import argparse
import sys


def swap_heads(lines, args):
    # The first entries of two chains trade places in the list
    first, second = args.chains
    heads = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 4 and fields[1] == "0" and fields[0] in (first, second):
            heads[fields[0]] = (number, fields[2])
    if len(heads) != 2:
        sys.exit(f"chains {first} and {second} not both found")
    for chain, other in ((first, second), (second, first)):
        number, _ = heads[chain]
        fields = lines[number].split()
        fields[2] = heads[other][1]
        lines[number] = " ".join(fields) + "\n"
    print(f"heads of chains {first} and {second} swapped", file=sys.stderr)
    return lines


def insert_flop(lines, args):
    # A flop joins a chain after the given position, as stitched by def_faults.py stitch-spare
    result = []
    clock = None
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and fields[0] == "chain" and fields[1] == args.chain:
            fields[4] = str(int(fields[4]) + 1)
            line = " ".join(fields) + "\n"
        elif len(fields) == 4 and fields[0] == args.chain and int(fields[1]) > args.position:
            fields[1] = str(int(fields[1]) + 1)
            line = " ".join(fields) + "\n"
        result.append(line)
        if len(fields) == 4 and fields[0] == args.chain and fields[1] == str(args.position):
            clock = fields[3]
            result.append(f"{args.chain} {args.position + 1} {args.flop} {clock}\n")
    if clock is None:
        sys.exit(f"chain {args.chain} has no position {args.position}")
    print(f"{args.flop} listed in chain {args.chain} after position {args.position}", file=sys.stderr)
    return result


parser = argparse.ArgumentParser(description=__doc__)
faults = parser.add_subparsers(dest="fault", required=True)
swap = faults.add_parser("swap-heads")
swap.add_argument("chains", nargs=2)
swap.set_defaults(change=swap_heads)
insert = faults.add_parser("insert-flop")
insert.add_argument("flop")
insert.add_argument("chain")
insert.add_argument("position", type=int)
insert.set_defaults(change=insert_flop)
args = parser.parse_args()
sys.stdout.writelines(args.change(sys.stdin.readlines(), args))
