"""Patterns in STIL (IEEE 1450): signals, chains, timing, procedures and the pattern burst."""
import time

import engine

# Tester cycle: inputs at 0, outputs strobed before the pulse, pulse from half
# to three quarters of the period
STROBE = 0.375
RISE = 0.5
FALL = 0.75

# Vectors of each capture procedure: inputs and strobe, then the pulse
CAPTURE_VECTORS = 2


def cycles(run, longest):
    """Chain test, every pattern's load with the last unload overlapped, and the captures."""
    return (run.pattern_count + 2) * longest + run.pattern_count * CAPTURE_VECTORS


def quoted(name):
    return '"' + name + '"'


def trace_chains(builder):
    """Inversion from the scan input to each cell and from each cell to the scan output."""
    chains = []
    for chain in builder.chain_list:
        net = chain["scan_in"]
        inversions = []
        parity = 0
        for name in chain["cells"]:
            cell = builder.name_to_cell[name]
            found = follow(builder, net, lambda c, p: c is cell and p == "SCD")
            if found is None:
                raise SystemExit(f"chain {chain['chain']}: {name}/SCD not reached from {net}")
            parity ^= found
            inversions.append(parity)
            net = cell.pins["Q"]
        found = follow(builder, net, None, target_net=chain["scan_out"])
        if found is None:
            raise SystemExit(f"chain {chain['chain']}: {chain['scan_out']} not reached from the last cell")
        to_out = []
        tail = found
        for position in range(len(chain["cells"]) - 1, -1, -1):
            to_out.append(tail)
            if position > 0:
                step = inversions[position] ^ inversions[position - 1]
                tail ^= step
        to_out.reverse()
        chains.append({"chain": chain["chain"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "cells": chain["cells"], "in": inversions, "out": to_out})
    return chains


def follow(builder, net, match, target_net=None):
    """Parity of the buffer and inverter path from net to a matching load pin or to target_net."""
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, parity = frontier.pop(0)
        if current in seen:
            continue
        seen.add(current)
        if target_net is not None and current == target_net:
            return parity
        for cell, pin in builder.loads.get(current, []):
            if match is not None and match(cell, pin):
                return parity
            trees = getattr(cell, "tree", None)
            if not trees or len(trees) != 1:
                continue
            (out_pin, (tree, names)), = trees.items()
            if names != [pin]:
                continue
            if tree == ("var", pin):
                frontier.append((cell.pins[out_pin], parity))
            elif tree == ("not", ("var", pin)):
                frontier.append((cell.pins[out_pin], parity ^ 1))
    return None


def write(run, path):
    args = run.args
    builder = run.builder
    design = run.design
    chains = trace_chains(builder)
    run.traced_chains = chains
    longest = max(len(chain["cells"]) for chain in chains)
    inputs = builder.inputs
    outputs = builder.outputs
    held = dict(run.constants)
    shift_held = dict(run.shift_constants)
    clocks = args.clock
    resets = args.reset
    data_inputs = [bit for bit in inputs if bit not in held and bit not in clocks and bit not in resets]
    scan_ins = [chain["scan_in"] for chain in chains]
    scan_outs = [chain["scan_out"] for chain in chains]
    period = args.period
    input_index = {design.signals[s]: i for i, s in enumerate(run.input_sources)}
    names = run.chained_names()
    position_of = {name: i for i, name in enumerate(names)}

    out = open(path, "w")
    w = out.write
    w("STIL 1.0;\n\n")
    w("Header {\n")
    w(f'  Title "{args.title or args.top} stuck-at patterns";\n')
    w(f'  Date "{time.strftime("%a %b %d %H:%M:%S %Y", time.gmtime())}";\n')
    w(f'  Source "{len(design.cells)} cells, {run.pattern_count} patterns";\n')
    w("  Ann {* Scan data strings are in shift order: the first character is the first one shifted. *}\n")
    w("}\n\n")

    w("Signals {\n")
    for bit in inputs:
        w(f"  {quoted(bit)} In;\n")
    for bit in outputs:
        w(f"  {quoted(bit)} Out;\n")
    w("}\n\n")

    def group(members):
        return "'" + " + ".join(quoted(bit) for bit in members) + "'"

    w("SignalGroups {\n")
    w(f"  _pi = {group(data_inputs)};\n")
    w(f"  _po = {group(outputs)};\n")
    w(f"  _si = {group(scan_ins)};\n")
    w(f"  _so = {group(scan_outs)};\n")
    w(f"  _clocks = {group(clocks)};\n")
    w(f"  _resets = {group(resets)};\n")
    w(f"  _held = {group(list(held))};\n")
    w("}\n\n")

    w("ScanStructures {\n")
    for chain in chains:
        w(f'  ScanChain "chain{chain["chain"]}" {{\n')
        w(f"    ScanLength {len(chain['cells'])};\n")
        w(f"    ScanIn {quoted(chain['scan_in'])};\n")
        w(f"    ScanOut {quoted(chain['scan_out'])};\n")
        w(f"    ScanInversion {chain['in'][0] ^ chain['out'][0]};\n")
        w("    ScanCells\n")
        parity = 0
        for name, inverted in zip(chain["cells"], chain["in"]):
            w(f"      {'! ' if inverted != parity else ''}{quoted(name)}\n")
            parity = inverted
        w("    ;\n")
        w("  }\n")
    w("}\n\n")

    w("Timing {\n")
    w('  WaveformTable "capture" {\n')
    w(f"    Period '{period:g}ns';\n")
    w("    Waveforms {\n")
    # The scan inputs and outputs are members of _pi and _po, which give their waveforms
    w("      _pi { 01N { '0ns' D/U/N; } }\n")
    w("      _held { 01 { '0ns' D/U; } }\n")
    w(f"      _po {{ LHX {{ '0ns' X; '{period * STROBE:g}ns' L/H/X; }} }}\n")
    w(f"      _clocks {{ 0P {{ '0ns' D; '{period * RISE:g}ns' D/U; '{period * FALL:g}ns' D; }} }}\n")
    w(f"      _resets {{ 1P {{ '0ns' U; '{period * RISE:g}ns' U/D; '{period * FALL:g}ns' U; }} }}\n")
    w("    }\n")
    w("  }\n")
    w("}\n\n")

    def held_text(values):
        return "".join(str(values[bit]) for bit in held)

    w("Procedures {\n")
    w('  "load_unload" {\n')
    w('    W "capture";\n')
    w(f"    C {{ _held = {held_text(shift_held)}; _clocks = {'0' * len(clocks)}; "
      f"_resets = {'1' * len(resets)}; _po = {'X' * len(outputs)}; }}\n")
    w(f"    Shift {{ V {{ _si = {'#' * len(scan_ins)}; _so = {'#' * len(scan_outs)}; "
      f"_clocks = {'P' * len(clocks)}; }} }}\n")
    w("  }\n")
    for kind, port in run.types:
        w(f'  "{procedure_name(kind, port)}" {{\n')
        w('    W "capture";\n')
        w(f"    C {{ _held = {held_text(held)}; _clocks = {'0' * len(clocks)}; "
          f"_resets = {'1' * len(resets)}; _so = {'X' * len(scan_outs)}; }}\n")
        w(f"    V {{ _pi = {'#' * len(data_inputs)}; _po = {'#' * len(outputs)}; }}\n")
        w(f"    V {{ {quoted(port)} = P; _po = {'X' * len(outputs)}; }}\n")
        w("  }\n")
    w("}\n\n")

    w('PatternBurst "stuck_at" {\n  PatList { "patterns"; }\n}\n\n')
    w('PatternExec {\n  PatternBurst "stuck_at";\n}\n\n')

    w('Pattern "patterns" {\n')
    w('  W "capture";\n')
    w(f"  V {{ _held = {held_text(shift_held)}; _clocks = {'0' * len(clocks)}; "
      f"_resets = {'1' * len(resets)}; }}\n")

    # Chain test: a 0011 sequence loaded and unloaded with no capture between
    def chain_values(chain, function):
        return [function(position) for position in range(len(chain["cells"]))]

    def load_text(chain, values):
        length = len(values)
        text = ["0"] * (longest - length)
        for position in range(length - 1, -1, -1):
            text.append(str(values[position] ^ chain["in"][position]))
        return "".join(text)

    def unload_text(chain, values):
        length = len(values)
        text = []
        for position in range(length - 1, -1, -1):
            value = values[position]
            if value == "X":
                text.append("X")
            else:
                text.append("H" if int(value) ^ chain["out"][position] else "L")
        text.append("X" * (longest - length))
        return "".join(text)

    def load_call(loads, unloads, label):
        w(f'  "{label}": Call "load_unload" {{\n')
        for chain, values in zip(chains, loads):
            if values is not None:
                w(f"    {quoted(chain['scan_in'])} = {load_text(chain, values)};\n")
        for chain, values in zip(chains, unloads):
            if values is not None:
                w(f"    {quoted(chain['scan_out'])} = {unload_text(chain, values)};\n")
        w("  }\n")

    test_values = [chain_values(chain, lambda p: (p // 2) % 2) for chain in chains]
    load_call(test_values, [None] * len(chains), "chain_test")
    previous = [[str(v) for v in values] for values in test_values]

    number = 0
    for block in run.blocks:
        state_text = [format(word, "064b")[::-1] for word in block.state]
        next_text = [engine.word_text(z, o) for z, o in block.next]
        out_text = [engine.word_text(z, o) for z, o in block.outputs]
        input_text = [format(word, "064b")[::-1] for word in block.inputs]
        state_columns = list(zip(*state_text))
        next_columns = list(zip(*next_text))
        out_columns = list(zip(*out_text))
        input_columns = list(zip(*input_text))
        for bit in block.bits:
            state = state_columns[bit]
            after = next_columns[bit]
            loads = []
            unloads = []
            offset = 0
            for chain in chains:
                length = len(chain["cells"])
                loads.append([int(c) for c in state[offset:offset + length]])
                unloads.append(list(after[offset:offset + length]))
                offset += length
            load_call(loads, previous, f"load_{number}")
            previous = unloads
            kind, port = run.types[block.kinds[bit]]
            pi = "".join(input_columns[bit][input_index[b]] for b in data_inputs)
            po = "".join({"0": "L", "1": "H", "X": "X"}[c] for c in out_columns[bit])
            w(f'  "pattern_{number}": Call "{procedure_name(kind, port)}" {{\n')
            w(f"    _pi = {pi};\n")
            w(f"    _po = {po};\n")
            w("  }\n")
            number += 1
    load_call([None] * len(chains), previous, "unload_last")
    w("}\n")
    out.close()


def procedure_name(kind, port):
    return f"{'capture' if kind == 'clock' else 'reset'}_{port}"
