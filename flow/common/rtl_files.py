#!/usr/bin/env python3
"""Print the RTL files of one module's hierarchy, one module per file."""
import re
import sys

top, files = sys.argv[1], sys.argv[2:]
bodies = {}
for path in files:
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        bodies[name] = (path, body)

needed, pending = [], [top]
while pending:
    name = pending.pop()
    if name in needed:
        continue
    if name not in bodies:
        sys.exit(f"rtl_files: module {name} not found")
    needed.append(name)
    body = bodies[name][1]
    for other in bodies:
        if other != name and re.search(rf"\b{other}\s*(#\s*\(|\w+\s*[\[(])", body):
            pending.append(other)

print(" ".join(sorted({bodies[name][0] for name in needed})))
