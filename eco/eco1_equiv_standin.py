"""Equivalence of the registers that sign-off's equiv check left undecided, proved with BDDs.

usage: eco1_equiv_standin.py LAYOUT.v SYNTH.v POINTS.txt

Each register listed as undecided in the check's points file is found by name in the layout netlist and in the
synthesis netlist, and the function at its D pin is built as a BDD over the cone's leaves: register outputs, macro
outputs and ports, matched by name. Scan flops are taken with SE at 0, as the check takes scan_en. The registers
are CRC state, whose XOR trees synthesis rebuilt differently; a BDD of a parity is small in any variable order.
"""
import re
import sys

import netlist as nl


class Manager:
    def __init__(self):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.variables = {}

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = self.make(len(self.variables), 0, 1)
        return self.variables[name]

    def apply(self, op, a, b):
        if op == "and":
            if a == 0 or b == 0:
                return 0
            if a == 1:
                return b
            if b == 1 or a == b:
                return a
        elif op == "or":
            if a == 1 or b == 1:
                return 1
            if a == 0:
                return b
            if b == 0 or a == b:
                return a
        else:
            if a == 0:
                return b
            if b == 0:
                return a
            if a == b:
                return 0
        if a > b:
            a, b = b, a
        key = (op, a, b)
        if key in self.memo:
            return self.memo[key]
        level_a, low_a, high_a = self.nodes[a]
        level_b, low_b, high_b = self.nodes[b]
        level = min(level_a, level_b)
        a0, a1 = (low_a, high_a) if level_a == level else (a, a)
        b0, b1 = (low_b, high_b) if level_b == level else (b, b)
        result = self.make(level, self.apply(op, a0, b0), self.apply(op, a1, b1))
        self.memo[key] = result
        return result


class Function:
    """A BDD node with the operators that the kit's cell functions use"""
    manager = None

    def __init__(self, node):
        self.node = node

    @staticmethod
    def lift(value):
        if isinstance(value, Function):
            return value
        if value in (0, 1):
            return Function(value)
        raise TypeError(f"not a function: {value!r}")

    def _apply(self, op, other):
        return Function(Function.manager.apply(op, self.node, Function.lift(other).node))

    def __and__(self, other):
        return self._apply("and", other)

    def __or__(self, other):
        return self._apply("or", other)

    def __xor__(self, other):
        return self._apply("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def register_names(netlist):
    """RTL register name -> instance, for every flip-flop"""
    names = {}
    for instance, (master, _) in netlist.instances.items():
        if master.startswith(("DFF", "SDF")):
            name = re.sub(r"\$_.*$", "", instance.lstrip("\\"))
            names[name] = instance
    return names


def leaf_name(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return "net:" + net
    instance, pin = source
    master = netlist.instances[instance][0]
    if master.startswith(("DFF", "SDF")):
        return "register:" + re.sub(r"\$_.*$", "", instance.lstrip("\\")) + ":" + pin
    return "cell:" + instance.lstrip("\\") + ":" + pin


def d_function(netlist, instance):
    master, pins = netlist.instances[instance]
    net = pins.get("D")
    if net is None:
        raise SystemExit(f"equiv stand-in: {instance} ({master}) has no D pin")
    gates, leaves = netlist.cone(net)
    values = {}
    for leaf in leaves:
        constant = re.fullmatch(r"1'b([01])", leaf)
        values[leaf] = Function(int(constant.group(1))) if constant else \
            Function(Function.manager.variable(leaf_name(netlist, leaf)))
    for gate_net, gate, function, inputs in gates:
        if function is None:
            raise SystemExit(f"equiv stand-in: {gate} has no function")
        scope = {pin: values[inputs[pin]] for pin in inputs}
        scope["M"] = Function(1)
        values[gate_net] = Function.lift(eval(nl.to_python(function), {}, scope))
    return values[net].node, len(gates)


def main():
    layout_path, synth_path, points_path = sys.argv[1:4]
    registers = []
    for line in open(points_path):
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"undecided registers (\S+)", line)
        if not match:
            raise SystemExit(f"equiv stand-in: a point of another kind in {points_path}: {line}")
        registers.append(match.group(1))
    if not registers:
        raise SystemExit(f"equiv stand-in: no undecided register in {points_path}")

    functions = nl.read_functions()
    layout = nl.Netlist(layout_path, functions)
    synth = nl.Netlist(synth_path, functions)
    layout_names, synth_names = register_names(layout), register_names(synth)
    Function.manager = Manager()
    failed = 0
    for register in registers:
        if register not in layout_names or register not in synth_names:
            print(f"FAIL {register}: not a register of both netlists")
            failed += 1
            continue
        layout_node, layout_gates = d_function(layout, layout_names[register])
        synth_node, synth_gates = d_function(synth, synth_names[register])
        if layout_node == synth_node:
            print(f"proved {register}: {layout_gates} and {synth_gates} gates")
        else:
            print(f"FAIL {register}: the next states differ ({layout_gates} and {synth_gates} gates)")
            failed += 1
    print(f"{len(Function.manager.variables)} leaves, {len(Function.manager.nodes)} BDD nodes")
    if failed:
        print(f"FAIL equiv stand-in: {failed} of {len(registers)} registers not proved")
        sys.exit(1)
    print(f"PASS equiv stand-in: {len(registers)} of {len(registers)} registers proved")


if __name__ == "__main__":
    main()
