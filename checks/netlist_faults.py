#!/usr/bin/env python3
"""Plant one fault in a gate netlist, for the own checks' failing cases."""
import argparse
import re
import sys


def instance_span(text, name):
    """Start and end of an instance's connection list."""
    for form in ("\\" + name + " ", name + " "):
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(form) + r"\s*\(", text)
        if match:
            end = text.index(");", match.end())
            return match.end(), end
    sys.exit(f"no instance {name} in the netlist")


def read_expression(text, start):
    """The connection that starts at start, up to its closing parenthesis."""
    depth = 0
    position = start
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            if depth == 0:
                return text[start:position].strip(), position
            depth -= 1
        position += 1
    sys.exit("unbalanced connection")


def connection(text, instance, pin):
    """Net on an instance pin, and the span it takes in the text."""
    begin, end = instance_span(text, instance)
    match = re.compile(r"\." + re.escape(pin) + r"\s*\(").search(text, begin, end)
    if not match:
        sys.exit(f"{instance} has no pin {pin}")
    net, close = read_expression(text, match.end())
    return net, match.end(), close


def chain_flops(path, chain):
    names = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and words[0] == str(chain) and words[3] != "partition":
                names.append(words[2])
    if not names:
        sys.exit(f"chain {chain} has no flops in {path}")
    return names


def bypass_flop(text, args):
    # The successor takes the flop's own scan input, so the chain is one short
    flops = chain_flops(args.chains, args.chain)
    position = len(flops) // 2 if args.position is None else args.position
    if not 0 < position < len(flops) - 1:
        sys.exit(f"position {position} is not inside chain {args.chain}")
    dropped, successor = flops[position], flops[position + 1]
    net, _, _ = connection(text, dropped, "SCD")
    _, start, end = connection(text, successor, "SCD")
    print(f"chain {args.chain}: {successor} takes {net} in place of {dropped}", file=sys.stderr)
    return text[:start] + net + " " + text[end:]


def tie_output(text, args):
    port = re.escape(args.port)
    assign = re.compile(r"(?m)^(\s*assign\s+" + port + r"\s*=\s*)([^;]+);")
    if assign.search(text):
        print(f"{args.port} tied low in place of its assignment", file=sys.stderr)
        return assign.sub(lambda match: match.group(1) + "1'b0;", text, count=1)
    pin = re.compile(r"(\.\w+\s*\()\s*" + port + r"\s*\)")
    if not pin.search(text):
        sys.exit(f"nothing drives {args.port}")
    text = pin.sub(lambda match: match.group(1) + "fault_open)", text, count=1)
    print(f"{args.port} tied low, its driver left open", file=sys.stderr)
    return text.replace("endmodule", f" wire fault_open;\n assign {args.port} = 1'b0;\nendmodule", 1)


def late_clock(text, args):
    net, start, end = connection(text, args.instance, args.pin)
    cells = []
    previous = net
    for index in range(args.stages):
        output = f"fault_delay_{index}"
        cells.append(f" wire {output};\n {args.cell} fault_delay_cell_{index} (.A({previous} ), .X({output}));")
        previous = output
    print(f"{args.instance}/{args.pin} behind {args.stages} {args.cell} from {net}", file=sys.stderr)
    text = text[:start] + previous + text[end:]
    return text.replace("endmodule", "\n".join(cells) + "\nendmodule", 1)


def late_output(text, args):
    # The port's driver feeds the chain, and the chain's last cell drives the port
    port = re.escape(args.port)
    pins = list(re.finditer(r"(\.\w+\s*\()\s*" + port + r"\s*\)", text))
    if len(pins) != 1:
        sys.exit(f"{args.port} has {len(pins)} cell pins, not exactly its driver")
    if args.stages < 1:
        sys.exit("at least one delay cell is needed")
    pin = pins[0]
    cells = []
    previous = "fault_delay_in"
    for index in range(args.stages):
        output = args.port if index == args.stages - 1 else f"fault_delay_{index}"
        if output != args.port:
            cells.append(f" wire {output};")
        cells.append(f" {args.cell} fault_delay_cell_{index} (.A({previous}), .X({output}));")
        previous = output
    print(f"{args.port} behind {args.stages} {args.cell}", file=sys.stderr)
    text = text[:pin.start()] + pin.group(1) + "fault_delay_in)" + text[pin.end():]
    return text.replace("endmodule", " wire fault_delay_in;\n" + "\n".join(cells) + "\nendmodule", 1)


def revision_high(text, args):
    prefix = f"u_regport.u_revision.g_bit[{args.bit}]."
    low, _, _ = connection(text, prefix + "u_low", "L_LO")
    high, _, _ = connection(text, prefix + "u_high", "L_HI")
    begin, end = instance_span(text, prefix + "u_low")
    pin = re.compile(r"(\.\w+\s*\()\s*" + re.escape(low) + r"(\s*\))")
    loads = 0
    position = 0
    result = []
    for match in pin.finditer(text):
        if begin <= match.start() < end:
            continue
        result.append(text[position:match.start()] + match.group(1) + high + match.group(2))
        position = match.end()
        loads += 1
    if loads == 0:
        sys.exit(f"revision bit {args.bit} has no load")
    print(f"revision bit {args.bit}: {loads} loads moved from {low} to {high}", file=sys.stderr)
    return "".join(result) + text[position:]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bypass = commands.add_parser("bypass-flop")
    bypass.add_argument("chains")
    bypass.add_argument("chain", type=int)
    bypass.add_argument("--position", type=int)
    tie = commands.add_parser("tie-output")
    tie.add_argument("port")
    late = commands.add_parser("late-clock")
    late.add_argument("instance")
    late.add_argument("pin")
    late.add_argument("--stages", type=int, default=10)
    late.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    output = commands.add_parser("late-output")
    output.add_argument("port")
    output.add_argument("--stages", type=int, default=10)
    output.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    revision = commands.add_parser("revision-high")
    revision.add_argument("bit", type=int)
    args = parser.parse_args()

    text = sys.stdin.read()
    change = {"bypass-flop": bypass_flop, "tie-output": tie_output, "late-clock": late_clock,
              "late-output": late_output, "revision-high": revision_high}[args.command]
    sys.stdout.write(change(text, args))


if __name__ == "__main__":
    main()
