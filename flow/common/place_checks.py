#!/usr/bin/env python3
"""Fail on the placement checks that CI holds every landing to."""
import sys

required = ["unconstrained_endpoints", "unmatched_constraints", "illegal_macros", "unconnected_supplies"]
found = {}
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) != 2:
        sys.exit(f"place_checks: cannot read line: {line.rstrip()}")
    found[words[0]] = words[1]

failed = False
for key in required:
    if key not in found:
        print(f"FAIL {key}: not reported")
        failed = True
    elif int(found[key]) != 0:
        print(f"FAIL {key}: {found[key]}")
        failed = True
    else:
        print(f"pass {key}: 0")
sys.exit(1 if failed else 0)
