"""The flat test model: cells, their faults, the capture frame and the scan chains."""
import collections
import sys

import liberty
import netlist

# Operations of a cell program
AND, OR, XOR, NOT, MUX, CONST0, CONST1, CONSTX = range(8)
OP_NAMES = ["and", "or", "xor", "not", "mux", "0", "1", "x"]


class Program:
    """Straight-line code over a gate's inputs: operand i < inputs is an input, the rest are temporaries."""

    def __init__(self, inputs):
        self.inputs = inputs
        self.ops = []  # (op, a, b, c), result goes to inputs + index

    def emit(self, op, a=0, b=0, c=0):
        self.ops.append((op, a, b, c))
        return self.inputs + len(self.ops) - 1

    def key(self):
        return (self.inputs, tuple(self.ops))


def compile_tree(program, tree, operands):
    kind = tree[0]
    if kind == "var":
        return operands[tree[1]]
    if kind == "const":
        return program.emit(CONST1 if tree[1] else CONST0)
    if kind == "not":
        return program.emit(NOT, compile_tree(program, tree[1], operands))
    # (!S*A0)+(S*A1) becomes a mux, which keeps a known output under an unknown select
    if kind == "or":
        left, right = tree[1], tree[2]
        if left[0] == "and" and right[0] == "and":
            for first, second in ((left, right), (right, left)):
                a, b = first[1], first[2]
                for select_not, data0 in ((a, b), (b, a)):
                    if select_not[0] == "not" and select_not[1][0] == "var":
                        select = select_not[1]
                        c, d = second[1], second[2]
                        for s2, data1 in ((c, d), (d, c)):
                            if s2 == select:
                                return program.emit(MUX, operands[select[1]],
                                                    compile_tree(program, data0, operands),
                                                    compile_tree(program, data1, operands))
    op = {"and": AND, "or": OR, "xor": XOR}[kind]
    return program.emit(op, compile_tree(program, tree[1], operands), compile_tree(program, tree[2], operands))


def truth(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - truth(tree[1], values)
    a, b = truth(tree[1], values), truth(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


class Cell:
    """One leaf instance of the flat design."""

    def __init__(self, path, kind, pins):
        self.path = path  # tuple of instance names from the top
        self.kind = kind  # cell name
        self.pins = pins  # pin -> net (flat name) or None
        self.sites = collections.defaultdict(list)  # input pin -> [(gate, operand)]
        self.output_gates = collections.defaultdict(list)  # output pin -> [gate]

    @property
    def name(self):
        return "/".join(self.path)


class Design:
    def __init__(self):
        self.signals = []
        self.signal_index = {}
        self.gates = []  # (program id, inputs, output)
        self.programs = []
        self.program_index = {}
        self.cells = []
        self.sources = {}  # signal -> role
        self.observe = []  # (signal, label)

    def signal(self, name):
        index = self.signal_index.get(name)
        if index is None:
            index = len(self.signals)
            self.signals.append(name)
            self.signal_index[name] = index
        return index

    def program(self, program):
        key = program.key()
        index = self.program_index.get(key)
        if index is None:
            index = len(self.programs)
            self.programs.append(program)
            self.program_index[key] = index
        return index

    def gate(self, program, inputs, output):
        self.gates.append((self.program(program), list(inputs), output))
        return len(self.gates) - 1


def function_program(tree, pins):
    program = Program(len(pins))
    operands = {pin: i for i, pin in enumerate(pins)}
    result = compile_tree(program, tree, operands)
    if result < len(pins):
        program.emit(AND, result, result)
    return program


def read_chains(path):
    chains = collections.defaultdict(list)
    ports = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                ports[int(words[1])] = (words[2], words[3])
                continue
            if len(words) != 4:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            chains[int(words[0])].append((int(words[1]), words[2], words[3]))
    return {chain: [(name, clock) for _, name, clock in sorted(items)] for chain, items in chains.items()}, ports


class Builder:
    """Reads the netlists and kit views and builds the capture frame."""

    def __init__(self, options):
        self.options = options
        self.design = Design()
        self.kinds = {}
        for path in options.liberty:
            self.kinds.update(liberty.read(path))
        self.macros = {}
        for path in options.macro_liberty:
            for name, kind in liberty.read(path).items():
                self.macros[name] = kind

    # Flat netlist
    def flatten(self):
        modules = {}
        for path in self.options.netlist:
            modules.update(netlist.read(path))
        top = modules[self.options.top]
        self.top = top
        leaves = []

        def walk(module, prefix, netmap):
            for cell, name, pins in module.instances:
                path = prefix + (name,)
                flat = {}
                for pin, bits in pins.items():
                    nets = [netmap(bit) for bit in bits]
                    if len(nets) == 1:
                        flat[pin] = nets[0]
                    else:
                        width = len(nets)
                        for i, net in enumerate(nets):
                            flat[f"{pin}[{width - 1 - i}]"] = net
                if cell in modules:
                    child = modules[cell]
                    ports = {}
                    for port in child.ports:
                        bits = child.bits(port)
                        for bit in bits:
                            ports[bit] = flat.get(bit) if len(bits) > 1 else flat.get(port)
                    child_prefix = "/".join(path) + "/"

                    def child_map(bit, ports=ports, child_prefix=child_prefix):
                        if bit.startswith("1'b"):
                            return bit
                        if bit in ports:
                            outer = ports[bit]
                            return outer if outer is not None else child_prefix + bit
                        return child_prefix + bit

                    walk(child, path, child_map)
                else:
                    leaves.append((cell, path, flat))

        walk(top, (), lambda bit: bit)
        self.leaves = leaves
        self.inputs = [bit for port, bit in top.port_bits() if top.directions[port] == "input"]
        self.outputs = [bit for port, bit in top.port_bits() if top.directions[port] == "output"]

    # Chains of the top, with each partition's chains in place
    def chains(self):
        top, ports = read_chains(self.options.chains)
        partition, _ = read_chains(self.options.partition_chains) if self.options.partition_chains else ({}, {})
        flops = {}
        result = []
        for chain in sorted(top):
            cells = []
            for name, clock in top[chain]:
                if clock == "partition":
                    instance, segment = name.split(":")
                    for inner, inner_clock in partition[int(segment)]:
                        cells.append((instance + "/" + inner, inner_clock))
                else:
                    cells.append((name, clock))
            for position, (name, _) in enumerate(cells):
                flops[name] = (chain, position)
            result.append({"chain": chain, "scan_in": ports[chain][0], "scan_out": ports[chain][1],
                           "cells": [name for name, _ in cells]})
        self.chain_list = result
        self.chained = flops

    def build(self):
        self.flatten()
        self.chains()
        design = self.design
        options = self.options

        # Nets and their drivers
        drivers = {}
        loads = collections.defaultdict(list)
        cells = []
        for kind_name, path, pins in self.leaves:
            cell = Cell(path, kind_name, pins)
            cells.append(cell)
            kind = self.kinds.get(kind_name) or self.macros.get(kind_name)
            if kind is None:
                sys.exit(f"no Liberty view for cell {kind_name} ({cell.name})")
            cell.view = kind
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in kind.outputs:
                    if net in drivers:
                        sys.exit(f"net {net} has two drivers")
                    drivers[net] = (cell, pin)
                elif base in kind.inputs:
                    loads[net].append((cell, pin))
                else:
                    sys.exit(f"{cell.name}: pin {pin} is not in the view of {kind_name}")
        design.cells = cells
        self.drivers = drivers
        self.loads = loads
        self.name_to_cell = {cell.name: cell for cell in cells}
        for name in self.chained:
            cell = self.name_to_cell.get(name)
            if cell is None or not self.kinds.get(cell.kind) or not self.kinds[cell.kind].ff:
                sys.exit(f"chain cell {name} is no flop of the netlist")

        # Sources: ports, macro outputs, flop contents, undriven nets
        pulses = options.pulses
        for bit in self.inputs:
            design.sources[design.signal(bit)] = ("input", bit)
        for bit in pulses:
            if bit not in self.inputs:
                sys.exit(f"pulse port {bit} is no input of {options.top}")
            design.sources[design.signal(bit + "@B")] = ("pulse", bit)
        x_program = Program(0)
        x_program.emit(CONSTX)
        for constant, program_op in (("1'b0", CONST0), ("1'b1", CONST1)):
            program = Program(0)
            program.emit(program_op)
            design.gate(program, [], design.signal(constant))

        def net_signal(net):
            if net is None:
                return design.signal("1'bx")
            return design.signal(net)

        design.signal("1'bx")
        design.gate(x_program, [], design.signal("1'bx"))

        flops = []
        for cell in cells:
            kind = cell.view
            if cell.kind in self.macros:
                for pin, net in cell.pins.items():
                    if pin.split("[")[0] in kind.outputs:
                        design.sources[design.signal(net)] = ("unknown", cell.name + "/" + pin)
                continue
            if kind.ff:
                flops.append(cell)
                continue
            if kind.latch:
                sys.exit(f"{cell.name}: latch {cell.kind} is not modelled")
            if kind.clock_gate:
                continue
            for pin, function in kind.outputs.items():
                if pin not in cell.pins:
                    continue
                if function is None:
                    sys.exit(f"{cell.name}: output {pin} of {cell.kind} has no function")
                tree = liberty.parse(function)
                names = liberty.variables(tree)
                program = function_program(tree, names)
                inputs = [net_signal(cell.pins.get(name)) for name in names]
                index = design.gate(program, inputs, net_signal(cell.pins[pin]))
                for operand, name in enumerate(names):
                    cell.sites[name].append((index, operand))
                cell.output_gates[pin].append(index)
                cell.tree = getattr(cell, "tree", {})
                cell.tree[pin] = (tree, names)

        # Flop contents: chained flops are loaded, the others unknown
        for cell in flops:
            kind = cell.view
            for pin, function in kind.outputs.items():
                net = cell.pins.get(pin)
                if net is None:
                    continue
                if function == "IQ":
                    role = ("state", cell.name) if cell.name in self.chained else ("unknown", cell.name)
                    design.sources[design.signal(net)] = role
                    cell.state_signal = design.signal(net)
                    cell.output_gates[pin] = []
                elif function == "IQN":
                    cell.inverted_pin = pin

        # Clock gates, phase A: latch open while the clock is low
        self.gate_cells = [cell for cell in cells if cell.view.clock_gate and cell.kind not in self.macros]
        for cell in self.gate_cells:
            clock, enable = liberty.gate_enable(cell.view)
            names = [clock] + [name for name in liberty.variables(enable)]
            latch = Program(len(names))
            operands = {name: i for i, name in enumerate(names)}
            enable_value = compile_tree(latch, enable, operands)
            # A clock held high keeps the gated clock still, whatever the latch holds
            closed = latch.emit(CONST0)
            latch.emit(MUX, 0, enable_value, closed)
            inputs = [net_signal(cell.pins.get(name)) for name in names]
            latch_signal = design.signal(cell.name + "/latch")
            latch_gate = design.gate(latch, inputs, latch_signal)
            cell.latch_gate = latch_gate
            output = Program(2)
            output.emit(AND, 0, 1)
            out_pin = [pin for pin in cell.view.outputs][0]
            out_gate = design.gate(output, [inputs[0], latch_signal], net_signal(cell.pins.get(out_pin)))
            for operand, name in enumerate(names):
                cell.sites[name].append((latch_gate, operand))
            cell.sites[clock].append((out_gate, 0))
            cell.output_gates[out_pin].append(out_gate)
            cell.gate_names = names
            cell.gate_enable = enable
            cell.latch_signal = latch_signal
            cell.out_pin = out_pin

        for cell in flops:
            if hasattr(cell, "inverted_pin"):
                program = Program(1)
                program.emit(NOT, 0)
                index = design.gate(program, [cell.state_signal], net_signal(cell.pins[cell.inverted_pin]))
                cell.output_gates[cell.inverted_pin].append(index)

        # Undriven nets read by a gate
        driven = set(design.sources)
        for _, _, output in design.gates:
            driven.add(output)
        for program, inputs, output in list(design.gates):
            for signal in inputs:
                if signal not in driven:
                    design.sources[signal] = ("unknown", "undriven " + design.signals[signal])
                    driven.add(signal)

        # Phase B: the pulse. Gates that a pulsed port reaches are copied,
        # reading the pulsed copies where they exist.
        order = self.levelize()
        pulsed = {design.signal_index[bit]: design.signal_index[bit + "@B"] for bit in pulses}
        copies = {}
        gate_of_latch = {cell.latch_signal: cell for cell in self.gate_cells}
        gate_output = {}
        for cell in self.gate_cells:
            for index in cell.output_gates[cell.out_pin]:
                gate_output[index] = cell
        for index in order:
            program, inputs, output = design.gates[index]
            if output in gate_of_latch:
                continue
            if not any(signal in pulsed for signal in inputs) and index not in gate_output:
                continue
            if index in gate_output:
                cell = gate_output[index]
                latch_inputs = design.gates[cell.latch_gate][1]
                if not any(signal in pulsed for signal in latch_inputs):
                    continue
                names = cell.gate_names
                gate_b = Program(len(names) + 1)
                operands = {name: i for i, name in enumerate(names)}
                enable_value = compile_tree(gate_b, cell.gate_enable, operands)
                held = gate_b.emit(MUX, 0, enable_value, len(names))
                gate_b.emit(AND, 0, held)
                new_inputs = [pulsed.get(signal, signal) for signal in latch_inputs] + [cell.latch_signal]
                copy = design.gate(gate_b, new_inputs, design.signal(design.signals[output] + "@B"))
                for operand, name in enumerate(names):
                    cell.sites[name].append((copy, operand))
                cell.output_gates[cell.out_pin].append(copy)
            else:
                new_inputs = [pulsed.get(signal, signal) for signal in inputs]
                copy = design.gate(design.programs[program], new_inputs,
                                   design.signal(design.signals[output] + "@B"))
                copies[index] = copy
            pulsed[output] = design.gates[-1][2]
        for cell in cells:
            for pin, sites in cell.sites.items():
                extra = [(copies[gate], operand) for gate, operand in sites if gate in copies]
                sites.extend(extra)
            for pin, gates in cell.output_gates.items():
                gates.extend([copies[gate] for gate in gates if gate in copies])
        self.pulsed = pulsed

        # Next state of each flop: its capture, or its clear
        self.flop_cells = flops
        self.flop_cells_next = {}
        for cell in flops:
            kind = cell.view
            data_tree = liberty.parse(kind.ff["next_state"])
            clock_tree = liberty.parse(kind.ff["clocked_on"])
            clear_tree = liberty.parse(kind.ff["clear"]) if kind.ff.get("clear") else ("const", 0)
            if kind.ff.get("preset"):
                sys.exit(f"{cell.name}: flop with preset is not modelled")
            data_pins = liberty.variables(data_tree)
            timed_pins = []
            for pin in liberty.variables(clock_tree) + liberty.variables(clear_tree):
                if pin not in timed_pins:
                    timed_pins.append(pin)
            names = data_pins + [pin + "@A" for pin in timed_pins] + [pin + "@B" for pin in timed_pins] + ["Q"]
            operands = {name: i for i, name in enumerate(names)}
            program = Program(len(names))
            next_data = compile_tree(program, data_tree, operands)

            def phase(tree, suffix):
                return rename(tree, {pin: pin + suffix for pin in timed_pins})

            clock_a = compile_tree(program, phase(clock_tree, "@A"), operands)
            clock_b = compile_tree(program, phase(clock_tree, "@B"), operands)
            edge = program.emit(AND, program.emit(NOT, clock_a), clock_b)
            captured = program.emit(MUX, edge, operands["Q"], next_data)
            clear = program.emit(OR, compile_tree(program, phase(clear_tree, "@A"), operands),
                                 compile_tree(program, phase(clear_tree, "@B"), operands))
            program.emit(AND, program.emit(NOT, clear), captured)
            inputs = [net_signal(cell.pins.get(pin)) for pin in data_pins]
            inputs += [net_signal(cell.pins.get(pin)) for pin in timed_pins]
            inputs += [pulsed.get(net_signal(cell.pins.get(pin)), net_signal(cell.pins.get(pin))) for pin in timed_pins]
            inputs.append(cell.state_signal if hasattr(cell, "state_signal") else design.signal("1'bx"))
            index = design.gate(program, inputs, design.signal(cell.name + "@next"))
            for operand, pin in enumerate(data_pins):
                cell.sites[pin].append((index, operand))
            for offset, pin in enumerate(timed_pins):
                cell.sites[pin].append((index, len(data_pins) + offset))
                cell.sites[pin].append((index, len(data_pins) + len(timed_pins) + offset))
            cell.next_gate = index
            self.flop_cells_next[cell.name] = design.gates[index][2]

        # Observed points: chained flops after the pulse, outputs before it
        self.observed_flops = []
        for chain in self.chain_list:
            for name in chain["cells"]:
                cell = self.name_to_cell[name]
                self.observed_flops.append(cell)
        for bit in self.outputs:
            if bit not in design.signal_index:
                design.sources[design.signal(bit)] = ("unknown", "undriven output " + bit)
        self.order = self.levelize()

    def levelize(self):
        design = self.design
        producer = {}
        for index, (_, _, output) in enumerate(design.gates):
            producer[output] = index
        fanout = collections.defaultdict(list)
        pending = []
        for index, (_, inputs, _) in enumerate(design.gates):
            count = 0
            for signal in set(inputs):
                if signal in producer:
                    fanout[producer[signal]].append(index)
                    count += 1
            pending.append(count)
        ready = [index for index, count in enumerate(pending) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for load in fanout[index]:
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(design.gates):
            stuck = [design.signals[design.gates[i][2]] for i, count in enumerate(pending) if count > 0][:5]
            sys.exit(f"combinational loop through {stuck}")
        return order


def rename(tree, names):
    if tree[0] == "var":
        return ("var", names.get(tree[1], tree[1]))
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(rename(child, names) for child in tree[1:])
