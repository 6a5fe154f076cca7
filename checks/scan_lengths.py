#!/usr/bin/env python3
"""Chain lengths of a level as simulator plusargs, from its chain list."""
import argparse
import collections
import sys


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "chain":
                continue
            if len(words) != 4:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, _position, name, clock = words
            chains[int(chain)].append((name, clock))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--partition", help="chain list of the partition")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    partition = read_chains(args.partition) if args.partition else {}
    if not chains:
        sys.exit(f"{args.chains}: no chains")

    words = []
    for chain in sorted(chains):
        length = 0
        # A partition's chain counts with the flops of its own list
        for name, clock in chains[chain]:
            if clock != "partition":
                length += 1
                continue
            if not partition:
                sys.exit(f"chain {chain} holds {name}, and no partition chain list was given")
            segment = int(name.split(":")[1])
            if segment not in partition:
                sys.exit(f"chain {chain} holds {name}, which the partition's list lacks")
            length += len(partition[segment])
        words.append(f"+length{chain}={length}")
    print(" ".join(words))


if __name__ == "__main__":
    main()
