#!/usr/bin/env python3
"""Share of clock cycles in which each register with a hold mux loads."""

import argparse
import collections
import json
import sys

ENABLE_FLOPS = {"$dffe", "$adffe", "$aldffe"}

# The kit's clock gate, which its Liberty gives only as a state table: the
# latch is open while CLK is low and takes GATE or SCE
GATE_CLOCK, GATE_ENABLES, GATE_OUTPUT = "CLK", ("GATE", "SCE"), "GCLK"


class Nets:
    """Bits of one module, joined across its plain connections."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.union(self.key(a), self.key(b))

    @staticmethod
    def key(bit):
        if bit.wire is None:
            return ("", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def of(self, bit):
        return self.find(self.key(bit))


def instrument(args):
    from pyosys import libyosys as ys

    def name(text):
        return ys.IdString(text)

    design = ys.Design()
    run = lambda command: ys.run_pass(command, design)

    # Standard cells keep the logic of their Liberty function. Macros, and
    # cells without a function (the clock gate), stay boxes.
    for lib in args.cells + args.lib:
        run(f"read_liberty -lib {lib}")
    for lib in args.cells:
        run(f"read_liberty -overwrite -ignore_miss_func {lib}")

    run(f"read_slang --ignore-assertions --top {args.top} {' '.join(args.rtl)}")
    run(f"hierarchy -top {args.top}")

    # Hold muxes become enables. Synchronous clears stay in the data path,
    # so a clear counts as a load, as it does on the netlist's flops.
    run("proc")
    run("opt_clean")
    run("opt_dff -nosdff")
    run("opt_clean")

    module = design.top_module()
    nets = Nets(module)

    # Clock gates, to find the clock ahead of each flop's gated clock
    gates = []
    for cell in module.selected_cells():
        ports = {port.str().lstrip("\\"): signal for port, signal in cell.connections().items()}
        if {GATE_CLOCK, GATE_OUTPUT, *GATE_ENABLES} <= set(ports):
            gates.append((cell, ports))
    gate_input = {nets.of(ports[GATE_OUTPUT].as_bit()): ports[GATE_CLOCK].as_bit() for _, ports in gates}

    def root(bit):
        while nets.of(bit) in gate_input:
            bit = gate_input[nets.of(bit)]
        return bit

    def probe(wire_name, signal):
        wire = module.addWire(name(f"\\{wire_name}"), 1)
        module.connect(ys.SigSpec(wire), signal)
        return wire_name

    # Probes on the enable, clock and reset of every enable flop
    clocks, roots, flops, rows = {}, {}, [], []
    for cell in list(module.selected_cells()):
        if cell.type.str() not in ENABLE_FLOPS:
            continue
        number = len(flops)
        param = lambda key: cell.getParam(name(key)).as_int()
        port = lambda key: cell.getPort(name(key))

        clock = port("\\CLK").as_bit()
        edge = "posedge" if param("\\CLK_POLARITY") else "negedge"
        if (nets.of(clock), edge) not in clocks:
            clocks[(nets.of(clock), edge)] = (probe(f"power_clock_{len(clocks)}", port("\\CLK")), edge, [])
        source = root(clock)
        if nets.of(source) not in roots:
            roots[nets.of(source)] = (probe(f"power_root_{len(roots)}", ys.SigSpec(source, 1)), edge, len(roots))

        enable = probe(f"power_enable_{number}", port("\\EN"))
        active = param("\\EN_POLARITY")
        condition = [f"{enable} === 1'b{active}"]
        for control in ("\\ARST", "\\ALOAD"):
            if cell.hasPort(name(control)):
                reset = probe(f"power_{control[1:].lower()}_{number}", port(control))
                idle = 1 - param(control + "_POLARITY")
                condition.append(f"{reset} === 1'b{idle}")
        clocks[(nets.of(clock), edge)][2].append(f"if ({' && '.join(condition)}) power_loads[{number}] += 1;")
        flops.append(number)

        bits = collections.Counter(bit.wire.name.str().lstrip("\\")
                                   for bit in port("\\Q").to_sigbit_vector() if bit.wire is not None)
        for register, count in sorted(bits.items()):
            rows.append((number, roots[nets.of(source)][2], register, count))

    # Clock gates as a latch and an AND
    for number, (cell, ports) in enumerate(gates):
        net = lambda suffix: ys.SigSpec(module.addWire(name(f"$power_gate_{number}_{suffix}"), 1))
        enable, state = net("enable"), net("state")
        module.addOr(name(f"$power_gate_{number}_or"), ports[GATE_ENABLES[0]], ports[GATE_ENABLES[1]], enable)
        module.addDlatch(name(f"$power_gate_{number}_latch"), ports[GATE_CLOCK], enable, state, False)
        module.addAnd(name(f"$power_gate_{number}_and"), ports[GATE_CLOCK], state, ports[GATE_OUTPUT])
        module.remove(cell)

    run("flatten")
    run(f"hierarchy -top {args.top}")
    for other in design.selected_whole_modules_warn():
        if other.name != module.name and not other.get_bool_attribute(name("\\blackbox")):
            sys.exit(f"enable_shares: module {other.name.str()} is still instanced; the RTL must come out flat")
    run(f"write_verilog -noattr {args.out}/enables.v")

    # Counters, written into the module's text
    lines = ["", "  // Load and clock counts",
             f"  longint unsigned power_loads [{len(flops)}];",
             f"  longint unsigned power_edges [{len(roots)}];"]
    for wire_name, edge, statements in clocks.values():
        lines.append(f"  always @({edge} {wire_name}) begin")
        lines += [f"    {statement}" for statement in statements]
        lines.append("  end")
    for wire_name, edge, number in roots.values():
        lines.append(f"  always @({edge} {wire_name}) power_edges[{number}] += 1;")
    lines += ["  final begin",
              f"    for (int i = 0; i < {len(flops)}; i++) $display(\"ENABLE loads %0d %0d\", i, power_loads[i]);",
              f"    for (int i = 0; i < {len(roots)}; i++) $display(\"ENABLE edges %0d %0d\", i, power_edges[i]);",
              "    $display(\"ENABLE end %0.3f ns\", $realtime);",
              "  end"]
    text = open(f"{args.out}/enables.v").read()
    end = text.rindex("endmodule")
    with open(f"{args.out}/enables.v", "w") as out:
        out.write("`timescale 1ns/1ps\n" + text[:end] + "\n".join(lines) + "\n" + text[end:])

    with open(f"{args.out}/registers.tsv", "w") as out:
        for (wire, offset), (_, edge, number) in roots.items():
            wire = wire.lstrip("\\")
            out.write(f"# clock {number}: {edge} {wire}[{offset}]\n")
        out.write("flop\tclock\tregister\tbits\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"enable_shares: {len(flops)} enable flops on {len(clocks)} clock nets from {len(roots)} clocks, "
          f"{len(gates)} clock gates")


def collect(args):
    loads, edges, end = {}, {}, None
    for line in open(args.log):
        words = line.split()
        if len(words) == 4 and words[0] == "ENABLE" and words[1] in ("loads", "edges"):
            (loads if words[1] == "loads" else edges)[int(words[2])] = int(words[3])
        elif len(words) == 4 and words[:2] == ["ENABLE", "end"]:
            end = words[2]
    if end is None:
        sys.exit(f"enable_shares: {args.log} holds no counts; the simulation did not end")
    if args.report:
        signoff = json.load(open(args.report))["figures"]["workload_ns"]
        if abs(float(end) - signoff) > 0.001:
            sys.exit(f"enable_shares: the workload ends at {end} ns here and at {signoff:.3f} ns in {args.report}, "
                     "so this is another run")

    bits, loaded, cycles = collections.Counter(), collections.Counter(), {}
    for line in open(args.registers):
        if line.startswith(("#", "flop\t")):
            continue
        flop, clock, register, count = line.rstrip("\n").split("\t")
        if not register.startswith(args.scope):
            continue
        register = register[len(args.scope):]
        bits[register] += int(count)
        loaded[register] += int(count) * loads[int(flop)]
        cycles.setdefault(register, edges[int(clock)])

    print(f"# run of {end} ns, clock edges {' '.join(str(edges[number]) for number in sorted(edges))}")
    print("register\tbits\tcycles\tshare")
    for register in sorted(bits):
        share = loaded[register] / (bits[register] * cycles[register]) if cycles[register] else 0.0
        print(f"{register}\t{bits[register]}\t{cycles[register]}\t{share:.6f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("instrument", help="write the flat RTL with a load counter on every enable flop",
                            description="Runs inside Yosys: yosys -y enable_shares.py -- instrument ...")
    step.add_argument("--top", required=True)
    step.add_argument("--cells", action="append", default=[], help="Liberty of the standard cells that the RTL places")
    step.add_argument("--lib", action="append", default=[], help="Liberty of a macro that stays a box")
    step.add_argument("--out", required=True, help="folder for enables.v and registers.tsv")
    step.add_argument("rtl", nargs="+")

    step = steps.add_parser("collect", help="print each register's load share from a simulation log")
    step.add_argument("--scope", default="", help="keep the registers under this prefix, without it")
    step.add_argument("--report", help="sign-off report whose workload run this must be")
    step.add_argument("registers")
    step.add_argument("log")

    args = parser.parse_args()
    if args.step == "instrument":
        instrument(args)
    else:
        collect(args)


if __name__ == "__main__":
    main()
