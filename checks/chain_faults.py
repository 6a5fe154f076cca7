#!/usr/bin/env python3
"""Plant one fault in a scan chain list, for the floorplan check's failing case."""
import argparse
import sys


def swap_heads(lines, first, second):
    # The first entries of two chains trade places in the list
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


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=["swap-heads"])
parser.add_argument("chains", nargs=2)
args = parser.parse_args()
sys.stdout.writelines(swap_heads(sys.stdin.readlines(), *args.chains))
