#!/usr/bin/env python3
"""Bad floorplan case: the placed DEF with its first SRAM turned over (S): rotated_sram.py MASTER < in.def > out.def"""
import re
import sys

master = sys.argv[1]
text = sys.stdin.read()
pattern = re.compile(rf"^(\s*-\s+\S+\s+{re.escape(master)}\b.*?\(\s*[-\d]+\s+[-\d]+\s*\)\s*)N(\s*;)", re.M)
text, count = pattern.subn(r"\1S\2", text, count=1)
if count != 1:
    sys.exit("rotated_sram: no unrotated SRAM of " + master)
sys.stdout.write(text)
