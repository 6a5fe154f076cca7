#!/usr/bin/env python3
"""Power of one level by group of cells, as reStructuredText tables."""

import argparse
import collections
import math
import re
import sys

# Cell kinds, by kit cell name
FLOP_CELL = re.compile(r"^sg13g2_s?df")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
KIT_CELL = re.compile(r"^sg13g2_")
MACROS = [(re.compile(r"^RM_IHPSG13_"), "SRAMs"), (re.compile(r"^acq_pll$"), "PLL")]

# Flops by instance name. Synthesis names a flop with a hold mux $_DFFE_...
# and its kin.
# The shift register of release 1.1 and the ring of rows of release 2.0
LINE_FLOP = re.compile(r"(^|\.)u_ch\d+\.u_line\.(line_q\[|g_row\[\d+\]\.row_q\[)")
ENABLE_FLOP = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")

# Clock pins of flops, gates and SRAMs, and outputs of logic cells
CLOCK_PINS = ("CLK", "A_CLK")
OUTPUT_PINS = ("X", "Y")

# Without activity, clock buffers are known only by the tree builder's names
CLOCK_BUFFER_NAME = re.compile(r"^(clkbuf|clkload)_")

# Load share bands of the enable flops
BANDS = [(0.10, "below 10 %"), (0.50, "10 to 50 %"), (float("inf"), "50 % or more")]

ORDER = ["partitions", "pre-trigger line flops", "enable flops", "other flops", "SRAMs", "clock buffers and gates",
         "logic", "PLL", "other macros and blocks", "fill and antenna diodes"]


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_groups: {path} is not a table of instance power")
        total = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0], fields[1], float(fields[total]) * 1e3))
    return rows


def read_activity(path):
    """Toggle rate and duty of every pin, keyed by instance and pin."""
    pins = collections.defaultdict(dict)
    setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for line in script:
            match = setting.match(line)
            if match:
                instance, _, pin = match.group(1).replace("\\", "").rpartition(".")
                pins[instance][pin] = (float(match.group(2)), float(match.group(3)))
    return pins


def waveform(rate, duty):
    return (f"{rate:.4g}", f"{duty:.4g}")


def clock_cells(rows, pins):
    """Logic cells that pass on a waveform which a clock pin sees.

    The waveform must reach an input as well as the output, because a gate of
    data signals can match a rarely opened clock gate's output by chance.
    """
    clocks = set()
    for instance, _, _ in rows:
        for pin in CLOCK_PINS:
            if pin in pins.get(instance, {}):
                rate, duty = pins[instance][pin]
                clocks.add(waveform(rate, duty))
                clocks.add(waveform(rate, 1.0 - duty))
    found = set()
    for instance, cell, _ in rows:
        if FLOP_CELL.match(cell) or not KIT_CELL.match(cell):
            continue
        carries = {pin: waveform(*value) in clocks for pin, value in pins.get(instance, {}).items()}
        if any(carries.get(pin) for pin in OUTPUT_PINS) and \
                any(value for pin, value in carries.items() if pin not in OUTPUT_PINS):
            found.add(instance)
    return found


def read_shares(path):
    shares = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "register":
                continue
            shares[fields[0]] = float(fields[3])
    return shares


def register_of(instance):
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


def merged(register):
    """The register's name with instance and generate indices as N."""
    *scopes, last = register.split(".")
    return ".".join([re.sub(r"\d+(\]?)$", r"N\1", scope) for scope in scopes] + [last])


def table(title, header, rows, total=None):
    """A simple table, text left and figures right, with the total set off."""
    widths = [max(len(row[i]) for row in [header] + rows + [total or header]) for i in range(len(header))]
    line = lambda row: "   " + "  ".join([row[0].ljust(widths[0])] +
                                         [value.rjust(width) for value, width in zip(row[1:], widths[1:])])
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows]
    if total:
        text += [rule.replace("=", "-"), line(total)]
    return "\n".join(text + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power of each instance (instance, cell, ..., total_w in watts)")
    parser.add_argument("--activity", help="activity script of the same run, to find the clock cells")
    parser.add_argument("--enables", help="load share of each enable register")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=INSTANCES",
                        help="a hardened block, counted with the total of its own table")
    parser.add_argument("--title", default="Power")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    blocks = {}
    for item in args.block:
        cell, _, path = item.partition("=")
        blocks[cell] = sum(power for _, _, power in read_instances(path))
    clocked = clock_cells(rows, read_activity(args.activity)) if args.activity else set()
    shares = read_shares(args.enables) if args.enables else {}

    # Groups, each as (kind, band, label)
    groups = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, cell, power in rows:
        band = 0
        if cell in blocks:
            kind, label, power = "partitions", f"partitions ({cell}, each as its own run)", blocks[cell]
        elif not KIT_CELL.match(cell):
            kind = next((label for pattern, label in MACROS if pattern.match(cell)), "other macros and blocks")
            label = kind
        elif FLOP_CELL.match(cell) and LINE_FLOP.search(instance):
            kind, label = "pre-trigger line flops", "pre-trigger line flops (u_chN.u_line)"
        elif FLOP_CELL.match(cell) and ENABLE_FLOP.search(instance):
            register = register_of(instance)
            share = shares.get(register, math.nan)
            kind, label = "enable flops", "enable flops"
            if args.enables and math.isnan(share):
                band, label = len(BANDS), "enable flops, load share not measured"
            elif args.enables:
                band = next(i for i, (limit, _) in enumerate(BANDS) if share < limit)
                label = f"enable flops, load share {BANDS[band][1]}"
            entry = registers[merged(register)]
            entry[0] += 1
            entry[1] += power
            entry[2] += share
        elif FLOP_CELL.match(cell):
            kind = label = "other flops"
        elif CLOCK_GATE_CELL.match(cell) or instance in clocked or \
                (not args.activity and CLOCK_BUFFER_NAME.match(instance)):
            kind = label = "clock buffers and gates"
        elif PHYSICAL_CELL.match(cell):
            kind = label = "fill and antenna diodes"
        else:
            kind = label = "logic"
        group = groups[(ORDER.index(kind), band, label)]
        group[0] += 1
        group[1] += power

    total = sum(power for _, power in groups.values())
    lines = [(label, f"{count:,}", f"{power:.2f}", f"{100 * power / total:.1f}" if total else "--")
             for (_, _, label), (count, power) in sorted(groups.items())]
    cells = sum(count for count, _ in groups.values())
    print(table(f"{args.title}, power by group", ("Group", "Cells", "mW", "Share (%)"), lines,
                ("total", f"{cells:,}", f"{total:.2f}", "100.0")))

    # Enable flops by register, copies of a register in one row
    if registers:
        header = ("Register", "Bits", "mW") + (("Load share (%)",) if args.enables else ())
        lines = []
        for register, (bits, power, shares_sum) in sorted(registers.items(), key=lambda item: -item[1][1]):
            share = shares_sum / bits
            line = (register, f"{bits:,}", f"{power:.3f}")
            if args.enables:
                line += ("not measured" if math.isnan(share) else f"{100 * share:.2f}",)
            lines.append(line)
        print(table(f"{args.title}, enable flops by register", header, lines))


if __name__ == "__main__":
    main()
