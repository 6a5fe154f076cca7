#!/usr/bin/env python3
"""Class counts of a pattern run against the hand-counted ones."""
import sys


def read(path):
    values = {}
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if len(words) == 2:
                values[words[0]] = words[1]
    return values


expected = read(sys.argv[1])
got = read(sys.argv[2])
failed = 0
for key, value in expected.items():
    if got.get(key) != value:
        print(f"FAIL  {key}: {got.get(key)}, expected {value}")
        failed += 1
    else:
        print(f"PASS  {key}: {value}")
print("RESULT PASS" if failed == 0 else f"RESULT FAIL ({failed} of {len(expected)})")
sys.exit(1 if failed else 0)
