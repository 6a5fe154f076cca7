"""Cell functions from Liberty: combinational functions, flops, latches and clock gates."""
import re


class CellKind:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin -> function text or None
        self.ff = None  # dict of clocked_on, next_state, clear, preset
        self.latch = None
        self.clock_gate = None  # (clock pin, enable pins)
        self.statetable = None
        self.state_function = {}
        self.test_outputs = {}


ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*)"?\s*(?:,\s*"[^"]*"\s*)?\)\s*\{')


def read(path, cells=None):
    """Cell kinds of a Liberty file, all of them or those named in cells."""
    kinds = {}
    stack = []
    cell = None
    pin = None
    table = []
    in_table = False
    with open(path) as file:
        for line in file:
            if in_table:
                table.append(line)
                if ";" in line:
                    in_table = False
                    cell.statetable = "".join(table)
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = CellKind(name) if cells is None or name in cells else None
                    if cell:
                        kinds[name] = cell
                elif cell and kind in ("pin", "bus") and len(stack) == 3:
                    pin = {"name": name, "direction": None, "function": None}
                elif cell and kind in ("ff", "latch") and len(stack) == 3:
                    setattr(cell, kind, {})
                elif cell and kind == "statetable" and len(stack) == 3:
                    cell.statetable_pins = group.group(2)
                opened = line.count("{") - 1
                closed = line.count("}")
            else:
                opened = line.count("{")
                closed = line.count("}")
                attribute = ATTRIBUTE.match(line)
                if cell and attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    where = stack[-1][0]
                    inside_test = any(kind == "test_cell" for kind, _ in stack)
                    if where in ("pin", "bus") and pin is not None and len(stack) == 3:
                        if key in ("direction", "function", "state_function"):
                            pin[key] = value
                        if key == "clock_gate_clock_pin":
                            pin["gate_clock"] = True
                    elif where in ("ff", "latch") and len(stack) == 3 and not inside_test:
                        getattr(cell, where)[key] = value
                    elif where == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = value
                elif cell and stack and stack[-1][0] == "statetable" and "table" in line and ":" in line:
                    table = [line]
                    in_table = ";" not in line
                    if not in_table:
                        cell.statetable = line
            for _ in range(opened):
                stack.append(("?", ""))
            for _ in range(closed):
                if not stack:
                    break
                kind, name = stack.pop()
                if cell and kind in ("pin", "bus") and len(stack) == 2 and pin is not None:
                    finish_pin(cell, pin)
                    pin = None
                if kind == "cell":
                    cell = None
    return kinds


def finish_pin(cell, pin):
    direction = pin.get("direction")
    if direction == "input":
        cell.inputs.append(pin["name"])
        if pin.get("gate_clock"):
            cell.gate_clock = pin["name"]
    elif direction == "output":
        cell.outputs[pin["name"]] = pin.get("function")
        if pin.get("state_function"):
            cell.state_function[pin["name"]] = pin["state_function"]


# Boolean expressions
# Trees of ("var", name), ("const", 0/1), ("not", a), ("and", a, b),
# ("or", a, b), ("xor", a, b).
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tree, rest = parse_or(tokens)
    if rest:
        raise ValueError(f"cannot parse function '{text}' at {rest}")
    return tree


def parse_or(tokens):
    left, tokens = parse_xor(tokens)
    while tokens and tokens[0] in ("+", "|"):
        right, tokens = parse_xor(tokens[1:])
        left = ("or", left, right)
    return left, tokens


def parse_xor(tokens):
    left, tokens = parse_and(tokens)
    while tokens and tokens[0] == "^":
        right, tokens = parse_and(tokens[1:])
        left = ("xor", left, right)
    return left, tokens


def parse_and(tokens):
    left, tokens = parse_unary(tokens)
    while tokens and (tokens[0] in ("*", "&") or tokens[0] not in ("+", "|", "^", ")")):
        if tokens[0] in ("*", "&"):
            tokens = tokens[1:]
        right, tokens = parse_unary(tokens)
        left = ("and", left, right)
    return left, tokens


def parse_unary(tokens):
    if not tokens:
        raise ValueError("function ends early")
    if tokens[0] == "!":
        inner, tokens = parse_unary(tokens[1:])
        tree = ("not", inner)
    elif tokens[0] == "(":
        tree, tokens = parse_or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise ValueError("unbalanced parenthesis")
        tokens = tokens[1:]
    elif tokens[0] in ("0", "1"):
        tree = ("const", int(tokens[0]))
        tokens = tokens[1:]
    else:
        tree = ("var", tokens[0])
        tokens = tokens[1:]
    while tokens and tokens[0] == "'":
        tree = ("not", tree)
        tokens = tokens[1:]
    return tree, tokens


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                variables(child, found)
    return found


def gate_enable(cell):
    """Enable of a clock gate's latch from its state table: OR of the rows that give H with the clock low."""
    if not cell.statetable:
        raise ValueError(f"{cell.name}: clock gate without a state table")
    names = cell.statetable_pins.split()
    body = cell.statetable.split(":", 1)[1]
    body = body.replace("\\", " ").replace('"', " ").replace(";", " ")
    clock = getattr(cell, "gate_clock", None)
    terms = []
    for row in body.split(","):
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or not parts[0]:
            continue
        levels, _, result = parts
        if clock is None or levels[names.index(clock)] != "L" or result != ["H"]:
            continue
        term = None
        for name, level in zip(names, levels):
            if name == clock or level == "-":
                continue
            literal = ("var", name) if level == "H" else ("not", ("var", name))
            term = literal if term is None else ("and", term, literal)
        terms.append(term if term is not None else ("const", 1))
    if not terms:
        raise ValueError(f"{cell.name}: no enabling row in the state table")
    tree = terms[0]
    for term in terms[1:]:
        tree = ("or", tree, term)
    return clock, tree
