#!/usr/bin/env python3
"""Setup and hold at every clock gate's enable, from the sign-off timing reports."""

import argparse
import re
import sys
from pathlib import Path

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = (("max", "setup"), ("min", "hold"))


def gate_instances(netlist):
    pattern = re.compile(r"^\s*(%s)\s+(\\\S+|\S+)\s*\(" % "|".join(GATE_CELLS))
    names = set()
    for line in netlist.read_text().splitlines():
        match = pattern.match(line)
        if match:
            names.add(match.group(2).lstrip("\\"))
    return names


def gate_slacks(report, gates):
    slacks = {}
    for line in report.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 6:
            continue
        kind, check, endpoint = fields[1], fields[2], fields[5]
        if not endpoint.endswith("/GATE"):
            continue
        instance = endpoint[: -len("/GATE")]
        if instance not in gates:
            continue
        try:
            value = float(fields[4])
        except ValueError:
            raise SystemExit(f"FAIL  unparsed slack line in {report}: {line}")
        key = (instance, kind, check)
        slacks[key] = min(value, slacks.get(key, value))
    return slacks


def judge(level, netlist, timing):
    failed = 0
    gates = gate_instances(netlist)
    if not gates:
        print(f"FAIL  {level}: no clock gate in {netlist}")
        return 1
    print(f"note  {level}: {len(gates)} clock gates in {netlist}")
    for mode in MODES:
        for corner in CORNERS:
            report = timing / mode / corner / "sta.tsv"
            if not report.is_file():
                print(f"FAIL  {level} {mode} {corner}: no report {report}")
                failed += 1
                continue
            slacks = gate_slacks(report, gates)
            for kind, check in CHECKS:
                values = {g: slacks.get((g, kind, check)) for g in gates}
                missing = sorted(g for g, v in values.items() if v is None)
                if missing:
                    print(f"FAIL  {level} {mode} {corner} {check}: {len(missing)} gates without a "
                          f"{check} check, first {missing[0]}")
                    failed += 1
                    continue
                worst = min(values, key=values.get)
                state = "PASS" if values[worst] >= 0 else "FAIL"
                failed += state == "FAIL"
                print(f"{state}  {level} {mode} {corner} {check}: worst {values[worst]:+.3f} ns "
                      f"at {worst}/GATE over {len(gates)} gates")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "NETLIST", "TIMING"),
                        required=True)
    args = parser.parse_args()
    failed = sum(judge(name, Path(netlist), Path(timing)) for name, netlist, timing in args.level)
    print("RESULT PASS" if failed == 0 else f"RESULT FAIL ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
