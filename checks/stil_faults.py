#!/usr/bin/env python3
"""Failing cases for the pattern check: a STIL file with one planted fault."""
import argparse
import re
import sys


def flip_expected(text, pattern):
    """Flip the first expected scan-out bit of the pattern's unload, which the next load call carries."""
    label = f'"load_{pattern + 1}": Call "load_unload"'
    start = text.find(label)
    if start < 0:
        sys.exit(f"no call {label}")
    end = text.index("}", start)
    body = text[start:end]
    match = re.search(r'"scan_out_o\[\d+\]" = ([LHX]*?)([LH])', body)
    if not match:
        sys.exit(f"no expected bit in {label}")
    position = start + match.start(2)
    flipped = "H" if text[position] == "L" else "L"
    return text[:position] + flipped + text[position + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["flip-expected"])
    parser.add_argument("pattern", type=int)
    args = parser.parse_args()
    text = sys.stdin.read()
    sys.stdout.write(flip_expected(text, args.pattern))


if __name__ == "__main__":
    main()
