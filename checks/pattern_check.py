#!/usr/bin/env python3
"""Bench and data that replay a STIL pattern file on the netlist, with a sample of its detected faults."""
import argparse
import collections
import os
import random
import re
import sys

# STIL reading
# Only the statements that the project's patterns use are read, and any
# other one stops the check.
TOKEN = re.compile(r'"[^"]*"|\'[^\']*\'|[A-Za-z_][A-Za-z0-9_.]*|[{};=!#\\]|\S+')


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"Ann\s*\{\*.*?\*\}", "", text, flags=re.S)


class Stil:
    def __init__(self, path):
        with open(path) as file:
            text = strip_comments(file.read())
        self.inputs = []
        self.outputs = []
        self.groups = {}
        self.chains = []
        self.procedures = {}
        self.calls = []
        self.period = None
        self.waveforms = {}
        self.parse(text)

    def parse(self, text):
        blocks = self.top_blocks(text)
        for name, body in blocks:
            word = name.split()[0]
            if word == "Signals":
                for signal, direction in re.findall(r'"([^"]+)"\s+(In|Out)\s*;', body):
                    (self.inputs if direction == "In" else self.outputs).append(signal)
            elif word == "SignalGroups":
                for group, members in re.findall(r"(\w+)\s*=\s*'([^']*)'\s*;", body):
                    self.groups[group] = re.findall(r'"([^"]+)"', members)
            elif word == "ScanStructures":
                for chain_name, chain_body in re.findall(r'ScanChain\s+"([^"]+)"\s*\{(.*?)\n  \}', body, flags=re.S):
                    length = int(re.search(r"ScanLength\s+(\d+)", chain_body).group(1))
                    scan_in = re.search(r'ScanIn\s+"([^"]+)"', chain_body).group(1)
                    scan_out = re.search(r'ScanOut\s+"([^"]+)"', chain_body).group(1)
                    inversion = int(re.search(r"ScanInversion\s+(\d)", chain_body).group(1))
                    cells_text = re.search(r"ScanCells(.*?);", chain_body, flags=re.S).group(1)
                    cells = []
                    parity = 0
                    for mark, cell in re.findall(r'(!?)\s*"([^"]+)"', cells_text):
                        parity ^= 1 if mark else 0
                        cells.append((cell, parity))
                    if len(cells) != length:
                        sys.exit(f"chain {chain_name}: {len(cells)} cells for a length of {length}")
                    self.chains.append({"name": chain_name, "scan_in": scan_in, "scan_out": scan_out,
                                        "cells": cells, "inversion": inversion})
            elif word == "Timing":
                self.period = float(re.search(r"Period\s+'([\d.]+)ns'", body).group(1))
                for group, chars, events in re.findall(r"(\w+|\"[^\"]+\")\s*\{\s*(\w+)\s*\{([^}]*)\}\s*\}", body):
                    times = [(float(t), e) for t, e in re.findall(r"'([\d.]+)ns'\s*([\w/]+)\s*;", events)]
                    self.waveforms[group.strip('"')] = (chars, times)
            elif word == "Procedures":
                for procedure, procedure_body in self.top_blocks(body):
                    self.procedures[procedure.strip().strip('"')] = procedure_body
            elif word == "Pattern":
                self.pattern_body(body)
            elif word in ("Header", "PatternBurst", "PatternExec"):
                continue
            else:
                sys.exit(f"STIL block '{name}' is not read by this check")

    def top_blocks(self, text):
        blocks = []
        depth = 0
        start = 0
        name_start = 0
        for match in re.finditer(r"[{}]|;", text):
            char = match.group(0)
            if char == ";" and depth == 0:
                name_start = match.end()
                continue
            if char == "{":
                if depth == 0:
                    name = text[name_start:match.start()].strip()
                    start = match.end()
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    blocks.append((name, text[start:match.start()]))
                    name_start = match.end()
        return blocks

    def pattern_body(self, body):
        position = 0
        call = re.compile(r'(?:"([^"]+)"\s*:\s*)?Call\s+"([^"]+)"\s*\{(.*?)\}', re.S)
        for match in call.finditer(body):
            label, procedure, arguments = match.groups()
            values = {}
            for signal, data in re.findall(r'("[^"]+"|\w+)\s*=\s*([^;]*);', arguments):
                values[signal.strip('"')] = re.sub(r"\s+", "", data)
            self.calls.append((label, procedure, values))


def held_values(procedure_body, stil):
    """Signal values of the procedure's condition statement."""
    values = {}
    condition = re.search(r"C\s*\{(.*?)\}", procedure_body, re.S)
    if not condition:
        return values
    for group, data in re.findall(r"(\w+|\"[^\"]+\")\s*=\s*([^;]*);", condition.group(1)):
        members = stil.groups.get(group.strip('"'), [group.strip('"')])
        data = data.strip()
        if len(data) != len(members):
            sys.exit(f"condition {group} has {len(data)} values for {len(members)} signals")
        for member, char in zip(members, data):
            values[member] = char
    return values


def pulsed_port(procedure_body):
    found = re.findall(r'"([^"]+)"\s*=\s*P\s*;', procedure_body)
    return found[0] if found else None


# Output pins of the kit's cells
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def verilog_path(cell):
    return ".".join("\\" + part + " " for part in cell.split("/"))


def hex_line(bits):
    """Bit i of the list is bit i of the word."""
    value = 0
    for i, bit in enumerate(bits):
        if bit:
            value |= 1 << i
    return format(value, "x")


def port_declarations(signals):
    widths = collections.OrderedDict()
    for signal in signals:
        match = re.match(r"(.+)\[(\d+)\]$", signal)
        if match:
            name, index = match.group(1), int(match.group(2))
            widths[name] = max(widths.get(name, -1), index)
        else:
            widths[signal] = None
    return widths


def read_faults(path):
    faults = []
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            words = line.split("#")[0].split()
            if len(words) < 5:
                continue
            code, pattern, value, pin = words[0], words[1], int(words[2]), words[3]
            faults.append((code, pattern, value, pin))
    return faults


# Branch faults
# The simulator joins a cell's input port with the net outside it, so a
# force on an input pin would reach every load of the net. Each sampled
# fault on an input pin therefore gets a net of its own in a copy of the
# netlist, switched to the stuck value by a bit of the module.
def rewire(paths, top, faults):
    """Netlist text with the faults' input pins on their own nets; returns text and control bits."""
    texts = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name in re.findall(r"^module\s+(\S+)\s*\(", text, flags=re.M):
            start = text.index(f"module {name}")
            end = text.index("endmodule", start) + len("endmodule")
            texts[name] = text[start:end]
    if top not in texts:
        sys.exit(f"module {top} is in none of the netlists")
    instances = {}
    for name in texts:
        if name == top:
            continue
        for instance in re.findall(r"^\s*" + re.escape(name) + r"\s+(\\?\S+)\s*\(", texts[top], flags=re.M):
            instances[instance.lstrip("\\")] = name
    added = collections.defaultdict(list)  # module -> [(net, bit, value, expression)]
    controls = []
    for k, (pin, value) in enumerate(faults):
        parts = pin.split("/")
        if len(parts) == 3:
            module = instances.get(parts[0])
            if module is None:
                sys.exit(f"fault {pin}: no module for {parts[0]}")
            scope, cell, pin_name = parts[0], parts[1], parts[2]
        else:
            module, scope, cell, pin_name = top, None, parts[0], parts[1]
        text = texts[module]
        match = re.search(r"\s" + re.escape("\\" + cell + " " if needs_escape(cell) else cell) + r"\s*\(", text)
        if not match:
            sys.exit(f"fault {pin}: instance {cell} not found in {module}")
        connection = re.compile(r"\.\s*" + re.escape(pin_name) + r"\s*\(")
        found = connection.search(text, match.end())
        close = text.find(");", match.end())
        if not found or found.start() > close:
            sys.exit(f"fault {pin}: pin {pin_name} not connected")
        depth = 1
        position = found.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        expression = text[found.end():position - 1]
        bit = len(added[module])
        net = f"pattern_fault_{bit}"
        added[module].append((net, bit, value, expression))
        texts[module] = text[:found.end()] + net + text[position - 1:]
        controls.append((scope, bit))
    output = []
    for module, text in texts.items():
        if added[module]:
            header_end = text.index(");") + 2
            declarations = [f"\n logic [{len(added[module]) - 1}:0] pattern_fault_on;"]
            declarations += [f" wire {net};" for net, _, _, _ in added[module]]
            assigns = [f" assign {net} = pattern_fault_on[{bit}] ? 1'b{value} : {expression};"
                       for net, bit, value, expression in added[module]]
            body_end = text.rindex("endmodule")
            text = text[:header_end] + "\n".join(declarations) + text[header_end:body_end] \
                + "\n".join(assigns) + "\n" + text[body_end:]
        output.append(text)
    return "\n\n".join(output) + "\n", controls, [m for m in added if added[m]], instances


def needs_escape(name):
    return not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--faults", required=True, help="fault list of the patterns")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the bench and its data")
    parser.add_argument("--sample", type=int, default=100)
    parser.add_argument("--reset-share", type=float, default=0.2, help="share of the sample from reset patterns")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--first", type=int, help="replay only the first patterns, for a quick look")
    parser.add_argument("--no-chain-test", action="store_true", help="leave the serial chain test out")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, copied with the faults' nets")
    args = parser.parse_args()

    stil = Stil(args.stil)
    os.makedirs(args.work, exist_ok=True)
    print(f"note  {args.stil}: {len(stil.inputs)} inputs, {len(stil.outputs)} outputs, {len(stil.chains)} chains, "
          f"{len(stil.calls)} procedure calls")
    if not stil.calls or not stil.chains:
        print("FAIL  no patterns or no chains read")
        print("RESULT FAIL")
        sys.exit(1)

    # Cells in chain order, with the inversion from each to its scan input and output
    cells = []
    for chain in stil.chains:
        total = chain["inversion"]
        for name, parity in chain["cells"]:
            cells.append((name, parity, total ^ parity))
    cell_count = len(cells)
    longest = max(len(chain["cells"]) for chain in stil.chains)
    data_inputs = stil.groups["_pi"]
    outputs = stil.groups["_po"]

    # Procedures
    load = stil.procedures["load_unload"]
    shift_held = held_values(load, stil)
    captures = {}
    for name, body in stil.procedures.items():
        if name == "load_unload":
            continue
        port = pulsed_port(body)
        if port is None:
            sys.exit(f"procedure {name} pulses no port")
        captures[name] = (port, held_values(body, stil))
    clocks = stil.groups["_clocks"]
    resets = stil.groups["_resets"]
    pulse_ports = clocks + resets

    # Pattern data
    # Each capture call takes its load from the load_unload call before it
    # and its expected unload from the one after it.
    loads = []
    kinds = []
    pi_values = []
    po_values = []
    unloads = []
    chain_test = None
    pending_load = None
    for label, procedure, values in stil.calls:
        if procedure == "load_unload":
            unload = {}
            for chain in stil.chains:
                if chain["scan_out"] in values:
                    unload[chain["name"]] = values[chain["scan_out"]]
            if unload:
                if chain_test is not None and chain_test.get("unload") is None:
                    chain_test["unload"] = unload
                else:
                    unloads.append(unload)
            load_data = {chain["name"]: values[chain["scan_in"]] for chain in stil.chains if chain["scan_in"] in values}
            if load_data:
                if chain_test is None:
                    chain_test = {"load": load_data, "unload": None}
                else:
                    pending_load = load_data
            continue
        if procedure not in captures:
            sys.exit(f"call of unknown procedure {procedure}")
        if pending_load is None:
            sys.exit(f"{label}: capture without a load")
        loads.append(pending_load)
        pending_load = None
        kinds.append(pulse_ports.index(captures[procedure][0]))
        pi_values.append(values["_pi"])
        po_values.append(values["_po"])
    if len(unloads) != len(loads):
        sys.exit(f"{len(loads)} loads and {len(unloads)} unloads")
    patterns = len(loads)
    if args.first:
        patterns = min(patterns, args.first)
        print(f"note  only the first {patterns} patterns are replayed")

    # Cell values as integers, bit i for cell i in chain order
    offsets = []
    offset = 0
    for chain in stil.chains:
        offsets.append(offset)
        offset += len(chain["cells"])
    parity_masks = []
    for chain in stil.chains:
        mask = 0
        for position, (_, parity) in enumerate(chain["cells"]):
            mask |= parity << position
        parity_masks.append(mask)
    full = [(1 << len(chain["cells"])) - 1 for chain in stil.chains]
    to_value = str.maketrans("LHX", "010")
    to_care = str.maketrans("LHX", "110")

    def cell_loads(load_data):
        word = 0
        for chain, offset, mask in zip(stil.chains, offsets, parity_masks):
            text = load_data[chain["name"]]
            length = len(chain["cells"])
            if len(text) != longest:
                sys.exit(f"load of {chain['name']} has {len(text)} characters for {longest} shifts")
            word |= (int(text[longest - length:], 2) ^ mask) << offset
        return word

    def cell_unloads(unload):
        value = care = 0
        for chain, offset, mask, ones in zip(stil.chains, offsets, parity_masks, full):
            text = unload[chain["name"]][:len(chain["cells"])]
            chain_care = int(text.translate(to_care), 2)
            inversion = ones if chain["inversion"] else 0
            value |= ((int(text.translate(to_value), 2) ^ mask ^ inversion) & chain_care) << offset
            care |= chain_care << offset
        return value, care

    # Data files for the bench
    work = args.work
    with open(os.path.join(work, "loads.hex"), "w") as load_file, \
            open(os.path.join(work, "expect.hex"), "w") as expect_file, \
            open(os.path.join(work, "care.hex"), "w") as care_file, \
            open(os.path.join(work, "inputs.hex"), "w") as input_file, \
            open(os.path.join(work, "outputs.hex"), "w") as output_file, \
            open(os.path.join(work, "output_care.hex"), "w") as output_care_file, \
            open(os.path.join(work, "kinds.hex"), "w") as kind_file:
        for p in range(patterns):
            load_file.write(format(cell_loads(loads[p]), "x") + "\n")
            values, care = cell_unloads(unloads[p])
            expect_file.write(format(values, "x") + "\n")
            care_file.write(format(care, "x") + "\n")
            input_file.write(hex_line([int(c) for c in pi_values[p]]) + "\n")
            output_file.write(hex_line([c == "H" for c in po_values[p]]) + "\n")
            output_care_file.write(hex_line([c != "X" for c in po_values[p]]) + "\n")
            kind_file.write(f"{kinds[p]:x}\n")

    # Chain test, shifted serially
    with open(os.path.join(work, "chain_in.hex"), "w") as file_in, \
            open(os.path.join(work, "chain_out.hex"), "w") as file_out, \
            open(os.path.join(work, "chain_out_care.hex"), "w") as file_care:
        for cycle in range(longest):
            file_in.write(hex_line([int(chain_test["load"][c["name"]][cycle]) for c in stil.chains]) + "\n")
            out = [chain_test["unload"][c["name"]][cycle] for c in stil.chains]
            file_out.write(hex_line([c == "H" for c in out]) + "\n")
            file_care.write(hex_line([c != "X" for c in out]) + "\n")
    with open(os.path.join(work, "chain_cells.hex"), "w") as file:
        file.write(format(cell_loads(chain_test["load"]), "x") + "\n")

    # Fault sample: detected faults, reset patterns among them
    faults = [f for f in read_faults(args.faults) if f[0] == "DT" and int(f[1]) < patterns]
    reset_patterns = {p for p in range(patterns) if pulse_ports[kinds[p]] in resets}
    chooser = random.Random(args.seed)
    on_reset = [f for f in faults if int(f[1]) in reset_patterns]
    others = [f for f in faults if int(f[1]) not in reset_patterns]
    reset_take = min(len(on_reset), int(args.sample * args.reset_share))
    sample = chooser.sample(on_reset, reset_take) + chooser.sample(others, min(len(others), args.sample - reset_take))
    spare = [f for f in on_reset if f not in sample]
    sample += chooser.sample(spare, min(len(spare), args.sample - len(sample)))
    if len(sample) < args.sample:
        print(f"FAIL  only {len(sample)} detected faults to sample")
        sys.exit(1)
    with open(os.path.join(work, "sample.txt"), "w") as file:
        for code, pattern, value, pin in sample:
            file.write(f"{pattern} {value} {pin}\n")

    # Bench
    widths = port_declarations(stil.inputs + stil.outputs)
    input_bits = {bit: i for i, bit in enumerate(data_inputs)}
    lines = []
    emit = lines.append
    emit("// Generated by checks/pattern_check.py from " + os.path.basename(args.stil))
    emit("`timescale 1ns/1ps")
    emit("module pattern_check_tb;")
    emit(f"  localparam int CELLS = {cell_count};")
    emit(f"  localparam int PATTERNS = {patterns};")
    emit(f"  localparam int INPUTS = {len(data_inputs)};")
    emit(f"  localparam int OUTPUTS = {len(outputs)};")
    emit(f"  localparam int CHAINS = {len(stil.chains)};")
    emit(f"  localparam int LONGEST = {longest};")
    emit(f"  localparam int FAULTS = {len(sample)};")
    emit(f"  localparam realtime PERIOD = {stil.period};")
    emit(f'  localparam string DATA = "{os.path.abspath(work)}/";')
    emit(f"  localparam bit CHAIN_TEST = {0 if args.no_chain_test else 1};")
    for name, width in widths.items():
        direction = "logic" if (name in stil.inputs or f"{name}[0]" in stil.inputs) else "wire"
        emit(f"  {direction} {'[' + str(width) + ':0] ' if width is not None else ''}{escape_port(name)};")
    emit(f"  {args.top} dut (")
    emit(",\n".join(f"    .{escape_port(name)}({escape_port(name)})" for name in widths))
    emit("  );")
    emit('  `include "pattern_data.svh"')
    emit("endmodule")
    with open(os.path.join(work, "pattern_check_tb.sv"), "w") as file:
        file.write("\n".join(lines) + "\n")

    data = []
    emit = data.append
    emit("bit load_value [CELLS];")
    emit("logic got [CELLS];")
    emit("logic [OUTPUTS-1:0] outputs_now;")

    # Ports
    emit("task automatic set_held(input bit shift);")
    for bit in stil.inputs:
        if bit in shift_held and bit not in pulse_ports:
            capture_value = list(captures.values())[0][1].get(bit, shift_held[bit])
            emit(f"  {port_ref(bit)} = shift ? 1'b{shift_held[bit]} : 1'b{capture_value};")
    for bit in clocks:
        emit(f"  {port_ref(bit)} = 1'b0;")
    for bit in resets:
        emit(f"  {port_ref(bit)} = 1'b1;")
    emit("endtask")
    emit("task automatic set_inputs(input bit [INPUTS-1:0] value);")
    for bit, i in input_bits.items():
        emit(f"  {port_ref(bit)} = value[{i}];")
    emit("endtask")
    emit("task automatic read_outputs();")
    for i, bit in enumerate(outputs):
        emit(f"  outputs_now[{i}] = {port_ref(bit)};")
    emit("endtask")
    emit("task automatic set_scan_in(input bit [CHAINS-1:0] value);")
    for i, chain in enumerate(stil.chains):
        emit(f"  {port_ref(chain['scan_in'])} = value[{i}];")
    emit("endtask")
    emit("function automatic logic [CHAINS-1:0] scan_out();")
    for i, chain in enumerate(stil.chains):
        emit(f"  scan_out[{i}] = {port_ref(chain['scan_out'])};")
    emit("endfunction")
    emit("task automatic pulse_port(input int kind, input bit both_clocks);")
    for i, port in enumerate(pulse_ports):
        active = "1'b1" if port in clocks else "1'b0"
        idle = "1'b0" if port in clocks else "1'b1"
        condition = f"kind == {i}" + (" || both_clocks" if port in clocks else "")
        emit(f"  if ({condition}) {port_ref(port)} = {active};")
    emit("  #(PERIOD / 4);")
    for port in pulse_ports:
        emit(f"  {port_ref(port)} = {'1' if port in resets else '0'};")
    emit("endtask")

    # Parallel load and unload of the chain cells
    emit("task automatic force_loads();")
    for i, (name, _, _) in enumerate(cells):
        emit(f"  force dut.{verilog_path(name)}.SCD = load_value[{i}];")
    emit("endtask")
    emit("task automatic release_loads();")
    for name, _, _ in cells:
        emit(f"  release dut.{verilog_path(name)}.SCD;")
    emit("endtask")
    emit("task automatic read_cells();")
    for i, (name, _, _) in enumerate(cells):
        emit(f"  got[{i}] = dut.{verilog_path(name)}.Q;")
    emit("endtask")
    emit("function automatic string cell_name(input int i);")
    emit("  case (i)")
    for i, (name, _, _) in enumerate(cells):
        emit(f'    {i}: return "{name}";')
    emit('    default: return "?";')
    emit("  endcase")
    emit("endfunction")

    # Faults of the sample: output pins forced, input pins switched in the netlist copy
    output_pins = set()
    branch = []
    for k, (code, pattern, value, pin) in enumerate(sample):
        if pin.rsplit("/", 1)[1] in OUTPUT_PINS:
            output_pins.add(k)
        else:
            branch.append((k, pin, value))
    text, controls, modules, instances = rewire(args.netlist, args.top, [(pin, value) for _, pin, value in branch])
    with open(os.path.join(work, "netlist.v"), "w") as file:
        file.write(text)
    control_of = {k: control for (k, _, _), control in zip(branch, controls)}
    emit("task automatic inject(input int k, input bit on);")
    emit("  case (k)")
    for k, (code, pattern, value, pin) in enumerate(sample):
        cell, pin_name = pin.rsplit("/", 1)
        if k in output_pins:
            target = f"dut.{verilog_path(cell)}.{pin_name_ref(pin_name)}"
            emit(f"    {k}: if (on) force {target} = 1'b{value}; else release {target};")
        else:
            scope, bit = control_of[k]
            where = f"dut.{verilog_path(scope)}." if scope else "dut."
            emit(f"    {k}: {where}pattern_fault_on[{bit}] = on;")
    emit("  endcase")
    emit("endtask")
    emit("initial begin")
    if args.top in modules:
        emit("  dut.pattern_fault_on = '0;")
    for instance, module in instances.items():
        if module in modules:
            emit(f"  dut.{verilog_path(instance)}.pattern_fault_on = '0;")
    emit("end")
    emit("int fault_pattern [FAULTS];")
    emit("initial begin")
    for k, (code, pattern, value, pin) in enumerate(sample):
        emit(f"  fault_pattern[{k}] = {pattern};")
    emit("end")
    emit('string fault_name [FAULTS];')
    emit("initial begin")
    for k, (code, pattern, value, pin) in enumerate(sample):
        emit(f'  fault_name[{k}] = "{pin} stuck-at-{value}";')
    emit("end")
    with open(os.path.join(work, "pattern_data.svh"), "w") as file:
        file.write("\n".join(data) + "\n")
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "pattern_check_run.svh")) as file:
        runner = file.read()
    with open(os.path.join(work, "pattern_data.svh"), "a") as file:
        file.write(runner)

    print(f"note  {patterns} patterns and {len(sample)} faults on {cell_count} chain cells "
          f"({len(reset_patterns)} reset patterns, "
          f"{sum(1 for f in sample if int(f[1]) in reset_patterns)} sampled faults from them)")
    if args.no_chain_test:
        print("note  the chain test is left out; the patterns load and unload the chains in parallel")
    else:
        print("note  the chain test shifts serially through every chain; the patterns load and unload "
              "the chains in parallel")


def escape_port(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


def port_ref(bit):
    match = re.match(r"(.+)\[(\d+)\]$", bit)
    if match:
        return f"{escape_port(match.group(1))}[{match.group(2)}]"
    return escape_port(bit)


def pin_name_ref(pin):
    match = re.match(r"(.+)\[(\d+)\]$", pin)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return pin


if __name__ == "__main__":
    main()
