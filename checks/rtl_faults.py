#!/usr/bin/env python3
"""Plant one fault in an RTL file, for the own checks' failing cases."""
import argparse
import re
import sys


def no_reset(text, args):
    # The first constant assignment is the one in the reset branch
    line = re.compile(r"(?m)^\s*" + re.escape(args.register) + r"\s*<=\s*[0-9'][^;]*;\n")
    match = line.search(text)
    if not match:
        sys.exit(f"no constant assignment of {args.register}")
    print(f"dropped '{match.group(0).strip()}'", file=sys.stderr)
    return text[:match.start()] + text[match.end():]


def late_decision(text, args):
    # The decision passes two more registers; the reset branch clears them too.
    edits = [
        (r"(?m)^  logic\s+seek_q;\n", "  logic        seek_q;\n  logic [1:0]  decide_late_q;\n"),
        (r"(?m)^      decide_o\s+<= 1'b0;\n", "      decide_o <= 1'b0;\n      decide_late_q <= '0;\n"),
        (r"(?m)^      decide_o\s+<= decide_next_o;\n",
         "      decide_late_q <= {decide_late_q[0], decide_next_o};\n      decide_o <= decide_late_q[1];\n"),
    ]
    for old, new in edits:
        text, count = re.subn(old, lambda found: new, text)
        if count != 1:
            sys.exit(f"expected one match of '{old}' in the interface gate")
    print("decide_o registered two edges later", file=sys.stderr)
    return text


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reset = commands.add_parser("no-reset")
    reset.add_argument("register")
    commands.add_parser("late-decision")
    args = parser.parse_args()

    text = sys.stdin.read()
    change = {"no-reset": no_reset, "late-decision": late_decision}[args.command]
    sys.stdout.write(change(text, args))


if __name__ == "__main__":
    main()
