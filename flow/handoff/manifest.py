#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file, the commit that built it, its corner or mode."""
import pathlib
import re
import sys

handoff = pathlib.Path(sys.argv[1])
records = pathlib.Path(sys.argv[2])
output = pathlib.Path(sys.argv[3])
masks = pathlib.Path(sys.argv[4]) if len(sys.argv) > 4 else None

corner_pattern = re.compile(r"(slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C)")
mode_pattern = re.compile(r"\.(func|shift|capture)\.sdc$")
flat_pattern = re.compile(r"^flat/(func|shift|capture)_(slow|fast)")


def scope(name):
    flat = flat_pattern.match(name)
    if flat:
        return f"{flat.group(1)}, {flat.group(2)}"
    corner = corner_pattern.search(name)
    if corner:
        return corner.group(1)
    mode = mode_pattern.search(name)
    if mode:
        return mode.group(1)
    return "all"


rows = []
missing = []
for path in sorted(handoff.rglob("*")):
    name = path.relative_to(handoff).as_posix()
    if not path.is_file() or path == output:
        continue
    record = records / name
    commit = record.read_text().strip() if record.is_file() else ""
    if not commit:
        missing.append(name)
        continue
    rows.append((name, commit, scope(name)))

if missing:
    sys.exit(f"manifest: no build record for {len(missing)} files: {' '.join(missing[:5])}")
if not rows:
    sys.exit(f"manifest: {handoff} holds no files")

width = max(len(row[0]) for row in rows)
commit_width = max(len(row[1]) for row in rows)
lines = [f"{'File':<{width}}  {'Commit':<{commit_width}}  Corner or mode"]
lines += [f"{name:<{width}}  {commit:<{commit_width}}  {where}" for name, commit, where in rows]

# Masks that a metal change needs, from the mask compare against its base
if masks:
    report = masks.read_text().splitlines() if masks.is_file() else []
    changed = [line for line in report if re.match(r"^PASS  \S+ \d+/\d+ .*um2 differ", line)]
    result = [line for line in report if line.startswith("RESULT PASS  masks changed:")]
    if not result:
        sys.exit(f"manifest: {masks} holds no passing mask compare")
    lines += ["", "Masks changed against the base release (" + result[0].split(": ", 1)[1] + ")"]
    lines += ["  " + line[len("PASS  "):] for line in changed]

output.write_text("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} files in {output}")
