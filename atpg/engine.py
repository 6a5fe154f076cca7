"""Fault list, fault simulation through the shared library, and the SAT solve of leftover faults."""
import array
import collections
import ctypes
import itertools

import design as model

MASK = (1 << 64) - 1


def write_model(design, order, path):
    with open(path, "w") as file:
        file.write(f"signals {len(design.signals)}\n")
        file.write(f"programs {len(design.programs)}\n")
        for program in design.programs:
            words = [str(program.inputs), str(len(program.ops))]
            for op in program.ops:
                words.extend(str(value) for value in op)
            file.write(" ".join(words) + "\n")
        file.write(f"gates {len(design.gates)}\n")
        for program, inputs, output in design.gates:
            file.write(f"{program} {output} {len(inputs)} {' '.join(map(str, inputs))}\n")
        file.write(f"order {len(order)}\n")
        for start in range(0, len(order), 20):
            file.write(" ".join(map(str, order[start:start + 20])) + "\n")


def int_array(values):
    data = array.array("i", values)
    return (ctypes.c_int * len(data)).from_buffer(data), data


def word_array(values):
    data = array.array("Q", values)
    return (ctypes.c_uint64 * max(1, len(data))).from_buffer(data) if data else (ctypes.c_uint64 * 1)(), data


class Simulator:
    def __init__(self, library, model_path, threads):
        self.lib = ctypes.CDLL(library)
        self.lib.atpg_load.restype = ctypes.c_void_p
        self.lib.atpg_load.argtypes = [ctypes.c_char_p, ctypes.c_int]
        self.lib.atpg_good.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p, ctypes.c_void_p,
                                       ctypes.c_void_p]
        self.lib.atpg_values.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p, ctypes.c_void_p,
                                         ctypes.c_void_p]
        self.lib.atpg_faults.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p, ctypes.c_void_p,
                                         ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p,
                                         ctypes.c_uint64, ctypes.c_void_p]
        self.handle = self.lib.atpg_load(model_path.encode(), threads)
        if not self.handle:
            raise SystemExit(f"fault simulator could not read {model_path}")

    def good(self, values):
        """values: signal -> (zero word, one word)"""
        signals = list(values)
        sig, keep1 = int_array(signals)
        zero, keep2 = word_array([values[s][0] for s in signals])
        one, keep3 = word_array([values[s][1] for s in signals])
        self.lib.atpg_good(self.handle, len(signals), sig, zero, one)

    def values(self, signals):
        sig, keep = int_array(signals)
        zero, keep2 = word_array([0] * len(signals))
        one, keep3 = word_array([0] * len(signals))
        self.lib.atpg_values(self.handle, len(signals), sig, zero, one)
        return list(keep2), list(keep3)

    def faults(self, faults, observed, valid):
        """faults: list of (sites, stuck); returns detection words"""
        start = [0]
        gates = []
        operands = []
        stuck = []
        for sites, value in faults:
            for gate, operand in sites:
                gates.append(gate)
                operands.append(operand)
            start.append(len(gates))
            stuck.append(value)
        c_start, k1 = int_array(start)
        c_gates, k2 = int_array(gates or [0])
        c_operands, k3 = int_array(operands or [0])
        c_stuck, k4 = int_array(stuck or [0])
        c_observed, k5 = int_array(observed or [0])
        detected, k6 = word_array([0] * max(1, len(faults)))
        self.lib.atpg_faults(self.handle, len(faults), c_start, c_gates, c_operands, c_stuck, len(observed),
                             c_observed, valid & MASK, detected)
        return list(k6)[:len(faults)]


class Fault:
    __slots__ = ("cell", "pin", "value", "sites", "members", "status", "pattern", "note", "index")

    def __init__(self, cell, pin, value, sites):
        self.cell = cell
        self.pin = pin
        self.value = value
        self.sites = sites
        self.members = 1
        self.status = None
        self.pattern = None
        self.note = ""

    def label(self):
        return f"{self.cell.name}/{self.pin} stuck-at-{self.value}"


def fault_list(builder):
    """Every pin of every cell with a function, and every macro input, at 0 and 1, collapsed by equivalence."""
    design = builder.design
    faults = []
    index = {}
    skipped = collections.Counter()
    for cell in design.cells:
        view = cell.view
        macro = cell.kind in builder.macros
        if not macro and not view.outputs:
            skipped[cell.kind] += 1
            continue
        for pin, net in cell.pins.items():
            base = pin.split("[")[0]
            is_output = base in view.outputs
            if macro and is_output:
                continue
            if is_output:
                if hasattr(cell, "state_signal") and view.outputs.get(pin) == "IQ":
                    sites = [(-1 - cell.state_signal, -1)]
                else:
                    sites = [(gate, -1) for gate in cell.output_gates.get(pin, [])]
            else:
                sites = list(cell.sites.get(pin, []))
            for value in (0, 1):
                fault = Fault(cell, pin, value, sites)
                index[(cell.name, pin, value)] = len(faults)
                faults.append(fault)

    # Equivalence
    parent = list(range(len(faults)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    def union(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    outputs = set(builder.outputs)
    for net, (cell, pin) in builder.drivers.items():
        loads = builder.loads.get(net, [])
        if len(loads) != 1 or net in outputs:
            continue
        load_cell, load_pin = loads[0]
        for value in (0, 1):
            a = index.get((cell.name, pin, value))
            b = index.get((load_cell.name, load_pin, value))
            if a is not None and b is not None:
                union(a, b)
    for cell in design.cells:
        trees = getattr(cell, "tree", None)
        if not trees or len(trees) != 1:
            continue
        (out_pin, (tree, names)), = trees.items()
        if len(names) > 6:
            continue
        for position, name in enumerate(names):
            for value in (0, 1):
                results = set()
                for others in itertools.product((0, 1), repeat=len(names) - 1):
                    values = dict(zip([n for n in names if n != name], others))
                    values[name] = value
                    results.add(model.truth(tree, values))
                if len(results) == 1:
                    a = index.get((cell.name, name, value))
                    b = index.get((cell.name, out_pin, results.pop()))
                    if a is not None and b is not None:
                        union(a, b)
    groups = collections.defaultdict(list)
    for i in range(len(faults)):
        groups[find(i)].append(i)
    collapsed = []
    for root, members in groups.items():
        fault = faults[root]
        fault.members = len(members)
        fault.index = len(collapsed)
        collapsed.append(fault)
    return collapsed, faults, skipped


class Dual:
    """Three-valued logic in CNF: each signal is a pair of literals (is zero, is one)."""

    TRUE = "T"
    FALSE = "F"

    def __init__(self):
        self.clauses = []
        self.count = 0

    def new(self):
        self.count += 1
        return self.count

    def neg(self, a):
        if a == self.TRUE:
            return self.FALSE
        if a == self.FALSE:
            return self.TRUE
        return -a

    def conj(self, items):
        items = [a for a in items if a != self.TRUE]
        if any(a == self.FALSE for a in items):
            return self.FALSE
        items = list(dict.fromkeys(items))
        if not items:
            return self.TRUE
        if len(items) == 1:
            return items[0]
        out = self.new()
        for a in items:
            self.clauses.append([-out, a])
        self.clauses.append([out] + [-a for a in items])
        return out

    def disj(self, items):
        return self.neg(self.conj([self.neg(a) for a in items]))

    def op(self, code, a, b, c):
        if code == model.AND:
            return self.disj([a[0], b[0]]), self.conj([a[1], b[1]])
        if code == model.OR:
            return self.conj([a[0], b[0]]), self.disj([a[1], b[1]])
        if code == model.XOR:
            return (self.disj([self.conj([a[0], b[0]]), self.conj([a[1], b[1]])]),
                    self.disj([self.conj([a[0], b[1]]), self.conj([a[1], b[0]])]))
        if code == model.NOT:
            return a[1], a[0]
        if code == model.MUX:
            s, x, y = a, b, c
            return (self.disj([self.conj([s[0], x[0]]), self.conj([s[1], y[0]]), self.conj([x[0], y[0]])]),
                    self.disj([self.conj([s[0], x[1]]), self.conj([s[1], y[1]]), self.conj([x[1], y[1]])]))
        if code == model.CONST0:
            return self.TRUE, self.FALSE
        if code == model.CONST1:
            return self.FALSE, self.TRUE
        return self.FALSE, self.FALSE

    def program(self, program, inputs):
        registers = list(inputs)
        for code, a, b, c in program.ops:
            if code in (model.CONST0, model.CONST1, model.CONSTX):
                registers.append(self.op(code, None, None, None))
            else:
                registers.append(self.op(code, registers[a], registers[b] if code != model.NOT else None,
                                         registers[c] if code == model.MUX else None))
        return registers[-1]


def lowest_bit(word):
    return (word & -word).bit_length() - 1


def word_text(zero, one):
    """Sixty-four characters, pattern 0 first: 0, 1 or X."""
    text = format(one, "064b")[::-1]
    unknown = ~(zero | one) & MASK
    if unknown:
        chars = list(text)
        while unknown:
            bit = lowest_bit(unknown)
            chars[bit] = "X"
            unknown &= unknown - 1
        text = "".join(chars)
    return text
