#!/usr/bin/env python3
"""Stuck-at patterns for the flat scan design: random fill, then SAT on what is left."""
import argparse
import collections
import os
import random
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import design as model  # noqa: E402
import engine  # noqa: E402
import stil  # noqa: E402

MASK = engine.MASK

# Classes of the report, in its order
CLASSES = [
    ("detected", "DT", "detected by a capture or reset pattern"),
    ("chain", "DC", "detected by the chain test"),
    ("tied", "UT", "untestable: tied by a tie cell"),
    ("unused", "UU", "untestable: unused"),
    ("redundant", "UR", "untestable: redundant with the test-mode constants free"),
    ("constant", "NC", "not detected: blocked by a test-mode constant"),
    ("unknown", "NX", "not detected: blocked by an unknown source or a black box"),
    ("aborted", "NA", "not detected: aborted at the solver's limit"),
    ("left", "NL", "not detected: left"),
]
UNTESTABLE = {"tied", "unused", "redundant"}
DETECTED = {"detected", "chain"}


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell library")
    parser.add_argument("--macro-liberty", action="append", default=[], help="views of macros, black boxes")
    parser.add_argument("--chains", required=True, help="chain list of the top")
    parser.add_argument("--partition-chains", help="chain list of the partition")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in capture")
    parser.add_argument("--shift", action="append", default=[], help="PORT=VALUE that differ in shift")
    parser.add_argument("--clock", action="append", default=[], help="clock port, low when stopped")
    parser.add_argument("--reset", action="append", default=[], help="reset port, active low")
    parser.add_argument("--library", required=True, help="fault simulator shared library")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=40.0, help="tester period in ns")
    parser.add_argument("--random-stop", type=float, default=0.002,
                        help="random blocks stop when one detects less than this share of the faults")
    parser.add_argument("--random-limit", type=int, default=1000, help="most random blocks of 64 patterns")
    parser.add_argument("--conflicts", type=int, default=20000, help="solver conflict limit for one fault")
    parser.add_argument("--cone-limit", type=int, default=20000, help="largest cone given to the solver, in gates")
    parser.add_argument("--solve-seconds", type=float, default=2.0, help="solver time limit for one fault")
    parser.add_argument("--group", action="append", default=[], help="instance prefix reported on its own")
    parser.add_argument("--title", default="")
    return parser.parse_args()


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


class Run:
    def __init__(self, args):
        self.args = args
        self.random = random.Random(args.seed)
        started = time.time()
        args.pulses = args.clock + args.reset
        self.builder = model.Builder(args)
        self.builder.build()
        self.design = self.builder.design
        design = self.design
        log(f"model: {len(design.cells)} cells, {len(self.builder.flop_cells)} flops, "
            f"{len(self.builder.observed_flops)} in {len(self.builder.chain_list)} chains, "
            f"{len(design.gates)} gates, {len(design.signals)} signals ({time.time() - started:.1f} s)")
        os.makedirs(args.out, exist_ok=True)
        model_path = os.path.join(args.out, "model.txt")
        engine.write_model(design, self.builder.order, model_path)
        self.sim = engine.Simulator(os.path.abspath(args.library), model_path, args.threads)

        self.constants = dict(parse_assignment(text) for text in args.constant)
        self.shift_constants = dict(self.constants)
        self.shift_constants.update(parse_assignment(text) for text in args.shift)
        self.types = [("clock", port) for port in args.clock] + [("reset", port) for port in args.reset]

        # Sources by role
        self.state_sources = []
        self.input_sources = []
        self.unknown_sources = []
        self.pulse_sources = {}
        for signal, (role, name) in design.sources.items():
            if role == "state":
                self.state_sources.append(signal)
            elif role == "input":
                self.input_sources.append(signal)
            elif role == "pulse":
                self.pulse_sources[name] = signal
            else:
                self.unknown_sources.append(signal)
        self.state_of = {}
        for cell in self.builder.flop_cells:
            if cell.name in self.builder.chained:
                self.state_of[cell.name] = cell.state_signal
        self.next_signals = [self.builder.flop_cells_next[name] for name in self.chained_names()]
        self.output_signals = [design.signal_index[bit] for bit in self.builder.outputs]
        self.scan_outputs = [design.signal_index[chain["scan_out"]] for chain in self.builder.chain_list]

    def chained_names(self):
        names = []
        for chain in self.builder.chain_list:
            names.extend(chain["cells"])
        return names

    # Source words for one block of 64 patterns
    def block_sources(self, kinds, states, inputs, shift=False):
        """kinds: pattern type index per bit; states/inputs: signal -> one word (random where absent)"""
        design = self.design
        values = {}
        constants = self.shift_constants if shift else self.constants
        for signal in self.state_sources:
            one = states.get(signal)
            one = self.random.getrandbits(64) if one is None else one
            values[signal] = (~one & MASK, one)
        for signal in self.input_sources:
            name = design.signals[signal]
            if name in constants:
                values[signal] = (0, MASK) if constants[name] else (MASK, 0)
            elif name in self.args.clock:
                values[signal] = (MASK, 0)
            elif name in self.args.reset:
                values[signal] = (0, MASK)
            else:
                one = inputs.get(signal)
                one = self.random.getrandbits(64) if one is None else one
                values[signal] = (~one & MASK, one)
        for index, (kind, port) in enumerate(self.types):
            signal = self.pulse_sources[port]
            if shift:
                pulsed = MASK if kind == "clock" else 0
            else:
                pulsed = 0
                for bit, k in enumerate(kinds):
                    if k == index:
                        pulsed |= 1 << bit
            active = pulsed if kind == "clock" else (~pulsed & MASK)
            values[signal] = (~active & MASK, active)
        for signal in self.unknown_sources:
            values[signal] = (0, 0)
        return values

    def observed(self, shift=False):
        if shift:
            return self.next_signals + self.scan_outputs
        return self.next_signals + self.output_signals


def parse_assignment(text):
    port, value = text.split("=")
    return port, int(value)


def main():
    args = options()
    run = Run(args)
    run.execute()



class Block:
    """Sixty-four patterns simulated together, and the bits kept from them."""

    def __init__(self, kinds, state, inputs, next_values, output_values):
        self.kinds = kinds
        self.state = state  # one word per chained flop
        self.inputs = inputs  # one word per free input
        self.next = next_values  # (zero, one) per chained flop
        self.outputs = output_values  # (zero, one) per output
        self.bits = []


def execute(self):
    args = self.args
    design = self.design
    builder = self.builder
    started = time.time()
    faults, uncollapsed, skipped = engine.fault_list(builder)
    self.faults = faults
    log(f"faults: {len(uncollapsed)} on cell and macro input pins, {len(faults)} after collapsing"
        f" ({sum(skipped.values())} cells without a function left out: "
        f"{', '.join(f'{n} {k}' for k, n in sorted(skipped.items()))})")

    # Tied: constant with every source unknown
    self.sim.good({signal: (0, 0) for signal in design.sources})
    known = {}
    net_signals = sorted({design.signal_index[net] for cell in design.cells for net in cell.pins.values()
                          if net in design.signal_index})
    zero, one = self.sim.values(net_signals)
    for signal, z, o in zip(net_signals, zero, one):
        if z & 1:
            known[signal] = 0
        elif o & 1:
            known[signal] = 1

    # Structural reach: observed points, and black boxes or flops outside the chains
    observed_all = set(self.observed(False)) | set(self.observed(True))
    macro_inputs = set()
    for cell in design.cells:
        if cell.kind in builder.macros:
            for pin, net in cell.pins.items():
                if pin.split("[")[0] in cell.view.inputs and net in design.signal_index:
                    macro_inputs.add(design.signal_index[net])
    for cell in builder.flop_cells:
        if cell.name not in builder.chained:
            macro_inputs.add(design.gates[cell.next_gate][2])
    reach_observed = self.backward(observed_all)
    reach_blocked = self.backward(macro_inputs)

    for fault in faults:
        net = fault.cell.pins.get(fault.pin)
        signal = design.signal_index.get(net)
        if signal is not None and known.get(signal) == fault.value:
            fault.status = "tied"
            continue
        if fault.cell.kind in builder.macros:
            fault.status = "unknown"
            fault.note = "black-box input"
            continue
        if not any(self.site_reaches(site, reach_observed) for site in fault.sites):
            if any(self.site_reaches(site, reach_blocked) for site in fault.sites):
                fault.status = "unknown"
                fault.note = "reaches only a black box or an unchained flop"
            else:
                fault.status = "unused"
    log(f"structure: {self.count('tied')} tied, {self.count('unused')} unused, "
        f"{self.count('unknown')} reach only black boxes or unchained flops")

    # Chain test: shift cycles from random contents
    active = [f for f in faults if f.status is None]
    for _ in range(4):
        values = self.block_sources([0] * 64, {}, {}, shift=True)
        self.sim.good(values)
        detected = self.sim.faults([(f.sites, f.value) for f in active], self.observed(True), MASK)
        for fault, word in zip(active, detected):
            if word:
                fault.status = "chain"
        active = [f for f in active if f.status is None]
    log(f"chain test: {self.count('chain')} faults on the scan path, scan enable, clocks and resets")

    # Random capture and reset patterns
    self.blocks = []
    self.pattern_count = 0
    weights = [0.55, 0.15, 0.2, 0.1][:len(self.types)]
    blocks = 0
    while active and blocks < args.random_limit:
        blocks += 1
        kinds = self.random.choices(range(len(self.types)), weights=weights, k=64)
        block = self.simulate_block(kinds, {}, {})
        newly = self.drop(block, active)
        active = [f for f in active if f.status is None]
        log(f"random block {blocks}: {newly} detected, {len(block.bits)} patterns kept, "
            f"{len(active)} left")
        if newly < args.random_stop * len(faults):
            break
    log(f"random patterns: {self.pattern_count} ({time.time() - started:.0f} s)")

    # Deterministic patterns
    self.solve(active)
    log(f"patterns: {self.pattern_count} ({time.time() - started:.0f} s)")
    for fault in faults:
        if fault.status is None:
            fault.status = "left"
    self.report(time.time() - started)
    stil.write(self, os.path.join(args.out, "patterns.stil"))
    log(f"done ({time.time() - started:.0f} s)")


def simulate_block(self, kinds, states, inputs):
    values = self.block_sources(kinds, states, inputs)
    self.sim.good(values)
    next_zero, next_one = self.sim.values(self.next_signals)
    out_zero, out_one = self.sim.values(self.output_signals)
    state_words = [values[self.state_of[name]][1] for name in self.chained_names()]
    input_words = [values[signal][1] for signal in self.input_sources]
    return Block(kinds, state_words, input_words, list(zip(next_zero, next_one)), list(zip(out_zero, out_one)))


def drop(self, block, active, valid=MASK):
    """Fault-simulate the simulated block; keep the patterns that first detect a fault."""
    detected = self.sim.faults([(f.sites, f.value) for f in active], self.observed(False), valid)
    firsts = [(fault, engine.lowest_bit(word)) for fault, word in zip(active, detected) if word]
    bits = sorted({bit for _, bit in firsts})
    number = {bit: self.pattern_count + i for i, bit in enumerate(bits)}
    for fault, bit in firsts:
        fault.status = "detected"
        fault.pattern = number[bit]
    if bits:
        block.bits = bits
        self.blocks.append(block)
        self.pattern_count += len(bits)
    return len(firsts)


def backward(self, signals):
    reach = set(signals)
    design = self.design
    for index in reversed(self.builder.order):
        _, inputs, output = design.gates[index]
        if output in reach:
            reach.update(inputs)
    return reach


def site_reaches(self, site, reach):
    gate, operand = site
    if gate < 0:
        return (-1 - gate) in reach
    return self.design.gates[gate][2] in reach


def count(self, status):
    return sum(1 for f in self.faults if f.status == status)


Run.execute = execute
Run.simulate_block = simulate_block
Run.drop = drop
Run.backward = backward
Run.site_reaches = site_reaches
Run.count = count


# Deterministic patterns
# Each leftover fault gets a three-valued miter of its cone: the good
# circuit over the cone's whole support, the faulty one over its fanout,
# and detection at an observed point where both are known and differ. The
# solver's model fixes the support; the rest is filled at random.
def solve(self, active):
    from pysat.solvers import Solver

    args = self.args
    design = self.design
    self.fanout = [[] for _ in design.signals]
    self.producer = {}
    for index, (_, inputs, output) in enumerate(design.gates):
        self.producer[output] = index
        for signal in set(inputs):
            self.fanout[signal].append(index)
    self.position = {gate: i for i, gate in enumerate(self.builder.order)}
    self.observed_capture = set(self.observed(False))
    pending = []
    targeted = []
    solved = unsat = aborted = 0
    started = time.time()
    remaining = [f for f in active if f.status is None]
    # Neighbouring faults tend to want opposite values in the same flops, so
    # they are taken in random order to let more cubes share a pattern
    self.random.shuffle(remaining)

    def flush():
        nonlocal pending, targeted, remaining
        if not pending:
            return
        kinds = [kind for _, kind in pending] + [0] * (64 - len(pending))
        states = {}
        inputs = {}
        for bit, (cube, _) in enumerate(pending):
            for signal, value in cube.items():
                target = states if design.sources[signal][0] == "state" else inputs
                word = target.get(signal)
                if word is None:
                    word = self.random.getrandbits(64)
                word = word | (1 << bit) if value else word & ~(1 << bit)
                target[signal] = word
        valid = (1 << len(pending)) - 1
        flush_start = time.time()
        block = self.simulate_block(kinds, states, inputs)
        remaining = [f for f in remaining if f.status is None]
        newly = self.drop(block, remaining, valid)
        log(f"solver block: {len(pending)} patterns, {newly} detected, {time.time() - flush_start:.1f} s")
        for fault in targeted:
            if fault.status is None:
                fault.status = "aborted"
                fault.note = "solved pattern missed it in simulation"
        remaining = [f for f in remaining if f.status is None]
        pending = []
        targeted = []

    for count, fault in enumerate(remaining):
        if fault.status is not None:
            continue
        tried = time.time()
        result = self.sat(fault, Solver, free=None)
        if result is None:
            fault.status = "aborted"
            aborted += 1
        elif result is False:
            # Redundant only with the test-mode constants and the unknown
            # sources free, as in functional use
            again = self.sat(fault, Solver, free="all")
            if again is False:
                fault.status = "redundant"
            elif again is None:
                fault.status = "aborted"
                fault.note = "limit with the constants free"
            else:
                third = self.sat(fault, Solver, free="constants")
                fault.status = "constant" if third else "unknown"
                if third is None:
                    fault.note = "limit with the constants free"
            unsat += 1
        else:
            solved += 1
            cube, kind = result
            merged = False
            for i, (other, other_kind) in enumerate(pending):
                if other_kind == kind and all(other.get(s, v) == v for s, v in cube.items()):
                    other.update(cube)
                    merged = True
                    break
            if not merged:
                # A full block is simulated only when a cube fits none of its patterns
                if len(pending) == 64:
                    flush()
                pending.append((cube, kind))
            targeted.append(fault)
        slow = time.time() - tried
        if slow > 2:
            log(f"solver: {slow:.1f} s on {fault.label()}, {fault.status or 'solved'} {fault.note}")
        if count % 500 == 0 and count:
            log(f"solver: {count} of {len(remaining)} tried, {solved} solved, {unsat} without a pattern, "
                f"{aborted} aborted ({time.time() - started:.0f} s)")
    flush()
    log(f"solver: {solved} solved, {unsat} without a pattern, {aborted} aborted ({time.time() - started:.0f} s)")


def sat(self, fault, Solver, free):
    args = self.args
    design = self.design
    limit = args.cone_limit

    # Fanout of the fault
    start_gates = set()
    start_signals = set()
    for gate, operand in fault.sites:
        if gate < 0:
            start_signals.add(-1 - gate)
        else:
            start_gates.add(gate)
    cone = set(start_gates)
    frontier = list(start_gates)
    for signal in start_signals:
        frontier.extend(self.fanout[signal])
        cone.update(self.fanout[signal])
    while frontier:
        gate = frontier.pop()
        for load in self.fanout[design.gates[gate][2]]:
            if load not in cone:
                cone.add(load)
                frontier.append(load)
        if len(cone) > limit:
            fault.note = "fanout over the cone limit"
            return None
    observed = [design.gates[g][2] for g in cone if design.gates[g][2] in self.observed_capture]
    observed += [s for s in start_signals if s in self.observed_capture]
    if not observed:
        fault.note = "no observed point in capture"
        return False

    # Support of the cone
    support = set(cone)
    frontier = list(cone)
    while frontier:
        gate = frontier.pop()
        for signal in design.gates[gate][1]:
            producer = self.producer.get(signal)
            if producer is not None and producer not in support:
                support.add(producer)
                frontier.append(producer)
        if len(support) > limit:
            fault.note = "support over the cone limit"
            return None

    cnf = engine.Dual()
    good = {}
    type_vars = [cnf.new() for _ in self.types]
    variables = {}

    def source(signal):
        role, name = design.sources[signal]
        if role == "unknown" and free != "all":
            return cnf.FALSE, cnf.FALSE
        if role == "pulse":
            index = [port for _, port in self.types].index(name)
            kind = self.types[index][0]
            t = type_vars[index]
            return (-t, t) if kind == "clock" else (t, -t)
        if role == "input":
            if name in args.clock:
                return cnf.TRUE, cnf.FALSE
            if name in args.reset:
                return cnf.FALSE, cnf.TRUE
            if name in self.constants and not free:
                return (cnf.FALSE, cnf.TRUE) if self.constants[name] else (cnf.TRUE, cnf.FALSE)
        v = variables.get(signal)
        if v is None:
            v = variables[signal] = cnf.new()
        return -v, v

    def value(signal, table):
        found = table.get(signal)
        if found is None:
            found = good.get(signal)
        if found is None:
            found = good[signal] = source(signal)
        return found

    forced = (cnf.TRUE, cnf.FALSE) if fault.value == 0 else (cnf.FALSE, cnf.TRUE)
    ordered = sorted(support, key=self.position.__getitem__)
    for gate in ordered:
        program, inputs, output = design.gates[gate]
        good[output] = cnf.program(design.programs[program], [value(s, good) for s in inputs])
    bad = {signal: forced for signal in start_signals}
    overrides = collections.defaultdict(list)
    for gate, operand in fault.sites:
        if gate >= 0:
            overrides[gate].append(operand)
    for gate in ordered:
        if gate not in cone:
            continue
        program, inputs, output = design.gates[gate]
        operands = overrides.get(gate, ())
        if -1 in operands:
            bad[output] = forced
            continue
        values = [value(s, bad) for s in inputs]
        for operand in operands:
            values[operand] = forced
        bad[output] = cnf.program(design.programs[program], values)
    differences = []
    for signal in observed:
        g, f = value(signal, good), value(signal, bad)
        differences.append(cnf.disj([cnf.conj([g[0], f[1]]), cnf.conj([g[1], f[0]])]))
    detect = cnf.disj(differences)
    if detect == cnf.FALSE:
        return False
    clauses = cnf.clauses
    if detect == cnf.TRUE:
        detect = cnf.new()
        clauses.append([detect])
    clauses.append(list(type_vars))
    for a in range(len(type_vars)):
        for b in range(a + 1, len(type_vars)):
            clauses.append([-type_vars[a], -type_vars[b]])
    with Solver(name="g4", bootstrap_with=clauses) as solver:
        solver.conf_budget(args.conflicts)
        timer = threading.Timer(args.solve_seconds, solver.interrupt)
        timer.start()
        answer = solver.solve_limited(assumptions=[detect], expect_interrupt=True)
        timer.cancel()
        if answer is None:
            fault.note = "conflict limit"
            return None
        if answer is False:
            return False
        if free:
            return True
        assignment = set(v for v in solver.get_model() if v > 0)

        # Only the assignments that force detection are kept, so that
        # other faults' cubes can share the pattern
        kind = next(i for i, t in enumerate(type_vars) if t in assignment)
        literals = [v if v in assignment else -v for signal, v in variables.items()
                    if design.sources[signal][0] in ("state", "input")]
        literals.append(type_vars[kind])
        timer = threading.Timer(args.solve_seconds, solver.interrupt)
        timer.start()
        again = solver.solve_limited(assumptions=literals + [-detect], expect_interrupt=True)
        timer.cancel()
        core = set(solver.get_core() or []) if again is False else set(literals)
    cube = {signal: int(v in assignment) for signal, v in variables.items()
            if design.sources[signal][0] in ("state", "input") and (v in core or -v in core)}
    return cube, kind


Run.solve = solve
Run.sat = sat


# Report
def group_of(self, fault):
    name = fault.cell.name
    for prefix in self.args.group:
        if name.startswith(prefix + "/"):
            return prefix
    return "top"


def report(self, seconds):
    args = self.args
    groups = list(args.group) + ["top"]
    table = {group: collections.Counter() for group in groups}
    members = {group: collections.Counter() for group in groups}
    for fault in self.faults:
        group = self.group_of(fault)
        table[group][fault.status] += 1
        members[group][fault.status] += fault.members
    total = collections.Counter()
    for group in groups:
        total.update(table[group])
    longest = max(len(chain["cells"]) for chain in self.builder.chain_list)
    cycles = stil.cycles(self, longest)
    lines = []
    title = args.title or args.top
    lines.append(f"Stuck-at patterns of {title}")
    lines.append("")
    lines.append(f"cells {len(self.design.cells)}, flops {len(self.builder.flop_cells)}, "
                 f"chained {len(self.builder.observed_flops)} in {len(self.builder.chain_list)} chains, "
                 f"longest {longest}")
    lines.append(f"patterns {self.pattern_count} "
                 f"({', '.join(f'{port} {n}' for port, n in self.kind_counts().items())}), chain test 1")
    lines.append(f"test cycles {cycles}, test time {cycles * args.period / 1000:.1f} us at "
                 f"{1000 / args.period:.0f} MHz")
    lines.append(f"run time {seconds:.0f} s")
    lines.append("")
    header = f"{'class':<10}{'code':<6}" + "".join(f"{group:>10}" for group in groups) + f"{'all':>10}  meaning"
    lines.append(header)
    for status, code, meaning in CLASSES:
        row = f"{status:<10}{code:<6}" + "".join(f"{table[group][status]:>10}" for group in groups)
        lines.append(row + f"{total[status]:>10}  {meaning}")
    lines.append(f"{'faults':<16}" + "".join(f"{sum(table[g].values()):>10}" for g in groups)
                 + f"{sum(total.values()):>10}  collapsed")
    lines.append(f"{'uncollapsed':<16}" + "".join(f"{sum(members[g].values()):>10}" for g in groups)
                 + f"{sum(sum(members[g].values()) for g in groups):>10}")

    def coverage(counter):
        denominator = sum(counter.values()) - sum(counter[s] for s in UNTESTABLE)
        found = sum(counter[s] for s in DETECTED)
        return 100.0 * found / denominator if denominator else 0.0

    lines.append(f"{'coverage %':<16}" + "".join(f"{coverage(table[g]):>10.2f}" for g in groups)
                 + f"{coverage(total):>10.2f}  detected / (faults - untestable)")
    lines.append("")
    lines.append(f"test coverage {coverage(total):.2f}%")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    with open(os.path.join(args.out, "classes.txt"), "w") as file:
        for status, _, _ in CLASSES:
            file.write(f"{status} {total[status]}\n")
        file.write(f"faults {sum(total.values())}\n")
        file.write(f"uncollapsed {sum(sum(members[g].values()) for g in groups)}\n")
        file.write(f"coverage {coverage(total):.2f}\n")
        file.write(f"patterns {self.pattern_count}\n")
    with open(os.path.join(args.out, "faults.txt"), "w") as file:
        file.write("# code pattern value pin members note\n")
        codes = {status: code for status, code, _ in CLASSES}
        for fault in self.faults:
            pattern = fault.pattern if fault.pattern is not None else "-"
            note = f" # {fault.note}" if fault.note else ""
            file.write(f"{codes[fault.status]} {pattern} {fault.value} {fault.cell.name}/{fault.pin} "
                       f"{fault.members}{note}\n")


def kind_counts(self):
    counts = collections.Counter()
    for block in self.blocks:
        for bit in block.bits:
            counts[self.types[block.kinds[bit]][1]] += 1
    return {port: counts[port] for _, port in self.types}


Run.group_of = group_of
Run.report = report
Run.kind_counts = kind_counts


if __name__ == "__main__":
    main()
