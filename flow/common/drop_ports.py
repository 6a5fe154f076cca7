#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires: drop_ports.py NAME.. < in.v > out.v"""
import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, flags=re.S)
if not header:
    sys.exit("drop_ports: no module header")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.strip("\\ ") not in names]
if len(kept) != len(ports) - len(names):
    sys.exit("drop_ports: not every port was found: " + " ".join(names))
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {name}")
sys.stdout.write(text)
