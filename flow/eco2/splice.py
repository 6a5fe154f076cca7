#!/usr/bin/env python3
"""Splices the ECO's new wiring from the scratch session into the patched DEF."""

import argparse
import re
import sys


def net_statements(lines):
    """Start and end line of every statement in the NETS section, by net name."""
    statements = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        word = line.strip()
        if word.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if word.startswith("END NETS"):
            break
        if start is None:
            match = re.match(r"- (\S+)", word)
            if not match:
                sys.exit(f"splice: cannot read NETS line {index + 1}: {word}")
            start = index
            name = match.group(1)
        if word.endswith(";"):
            statements[name] = (start, index)
            start = None
    if not inside or start is not None:
        sys.exit("splice: NETS section missing or cut short")
    return statements


def routing(lines, span):
    """The wiring of a statement as a list of paths, without '+ ROUTED' and ';'."""
    text = " ".join(line.strip() for line in lines[span[0]:span[1] + 1])
    match = re.search(r"\+ ROUTED (.*?)\s*;$", text)
    if not match:
        return None
    paths = [path.strip() for path in re.split(r"\bNEW\b", match.group(1))]
    return [path for path in paths if path]


def def_name(name):
    """A plain name as DEF writes it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the ECO's connections, new and cut nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch session")
    parser.add_argument("plan", help="routing plan of the edit stage")
    parser.add_argument("stubs", help="stub nets of the scratch session and the nets they join")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.patched) as file:
        patched = file.read().split("\n")
    with open(args.routed) as file:
        routed = file.read().split("\n")
    patched_nets = net_statements(patched)
    routed_nets = net_statements(routed)

    # What each routed net of the scratch session becomes
    joins = {}
    with open(args.plan) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "route":
                joins[def_name(words[1])] = (def_name(words[1]), "whole")
    with open(args.stubs) as file:
        for line in file:
            words = line.split()
            if words:
                joins[words[0]] = (def_name(words[1]), "stub")

    # New text of each changed statement, by line index in the patched DEF
    replace = {}
    report = []
    for scratch, (net, kind) in sorted(joins.items()):
        if scratch not in routed_nets:
            sys.exit(f"splice: {scratch} is not in the scratch session's DEF")
        if net not in patched_nets:
            sys.exit(f"splice: {net} is not in the patched DEF")
        paths = routing(routed, routed_nets[scratch])
        if not paths:
            sys.exit(f"splice: {scratch} has no wiring in the scratch session")
        start, end = patched_nets[net]
        statement = replace.get(start, (end, patched[start:end + 1]))[1]
        body = [line for line in statement]
        last = body[-1].rstrip()
        if not last.endswith(";"):
            sys.exit(f"splice: statement of {net} does not end in ';'")
        body[-1] = last[:-1].rstrip()
        if body[-1].strip() == "":
            body.pop()
        existing = routing(patched, (start, end))
        if kind == "whole":
            if existing:
                sys.exit(f"splice: {net} is to be routed whole but still has wiring")
            body.append("      + ROUTED " + paths[0])
            body.extend("      NEW " + path for path in paths[1:])
        else:
            if not existing:
                sys.exit(f"splice: {net} gains a stub but has no wiring of its own")
            body.extend("      NEW " + path for path in paths)
        body[-1] += " ;"
        replace[start] = (end, body)
        layers = sorted({path.split()[0] for path in paths})
        report.append(f"{net} {kind} {len(paths)} paths on {' '.join(layers)}")

    output = []
    index = 0
    while index < len(patched):
        if index in replace:
            end, body = replace[index]
            output.extend(body)
            index = end + 1
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as file:
        file.write("\n".join(output))
    for line in report:
        print("splice: " + line)


if __name__ == "__main__":
    main()
