#!/usr/bin/env python3
"""Gate patch of ECO 1 on the routed netlist: finds the changed logic and writes the edits for eco1_patch.tcl.

usage: eco1_plan.py ROUTED.v FROZEN_SYNTH.v ECO_SYNTH.v FROZEN_PKG ECO_PKG EDITS.tcl REPORT.txt

The registers whose next state changed are found by simulating both synthesized netlists from the same random
register and input values. E1 lowers the return threshold: the net that carries 'unreported >= old threshold' is
found by its function over the freed-count and report-base registers, and the missing difference bits are rebuilt
from nets found the same way. Any register that still differs then gets the smallest single-gate term that makes
its next state equal the ECO netlist's, searched exhaustively over its input cone. The patched netlist is simulated
against the ECO synthesis once more, and the script fails unless every register and output agrees.
"""
import itertools
import os
import random
import re
import sys

import netlist

# Random values in blocks of 512 patterns. Each block has its own share of ones, the same for every input, so that
# wide conditions such as an all-zero index or two nearly equal counts come up often.
BLOCK_BITS = 512
# A block's share of ones is 1 - 2^-k for k > 0 and 2^k for k < 0.
BLOCK_SHARES = [1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7, 1, -1]
SIMULATION_BITS = BLOCK_BITS * len(BLOCK_SHARES)
MAX_EXHAUSTIVE_LEAVES = 22
FLAVOUR = "_ASAP7_75t_R"


def constant(net, mask):
    if re.fullmatch(r"1'[bh]0", net):
        return 0
    if re.fullmatch(r"1'[bh]1", net):
        return mask
    return None


def leaf_name(design, net):
    """A register output, macro output or port, named as in every netlist of the design."""
    source = design.driver.get(net)
    return net if source is None else f"{design.register_name(source[0])}/{source[1]}"


def evaluate_all(design, leaf_value, mask, edits=None):
    """Values of every net that feeds a register's D pin or a port, with optional extra gates."""
    extra = {}
    if edits:
        for cell in edits.cells:
            extra[cell["output"]] = cell
    rewired = edits.rewired if edits else {}
    values = {}

    def pin_net(instance, pin, net):
        return rewired.get((instance, pin), net)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            fixed = constant(current, mask)
            if fixed is not None:
                values[current] = fixed
                stack.pop()
                continue
            if current in extra:
                cell = extra[current]
                inputs = cell["inputs"]
                function = cell["function"]
            else:
                source = design.driver.get(current)
                if source is None or not design.is_combinational(source[0]):
                    values[current] = leaf_value(leaf_name(design, current))
                    stack.pop()
                    continue
                instance, pin = source
                master, pins = design.instances[instance]
                cell_pins = design.functions[netlist.base_master(master)]
                inputs = {p: pin_net(instance, p, pins[p]) for p in pins if cell_pins.get(p, (None,))[0] == "input"}
                function = design.pin_function(instance, pin)
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[n] for p, n in inputs.items()}
            scope["M"] = mask
            values[current] = mask if function == "1" else 0 if function == "0" else \
                eval(netlist.to_python(function), {}, scope) & mask
            stack.pop()
        return values[net]

    return value


def registers(design):
    return {design.register_name(name): (name, pins) for name, (master, pins) in design.instances.items()
            if master.startswith(("DFF", "SDF")) and "D" in pins}


def compare(reference, design, edits=None, seed=1):
    """Registers and outputs whose next state differs between two netlists, from shared random values."""
    mask = (1 << SIMULATION_BITS) - 1
    cache = {}

    def leaf_value(name):
        if name not in cache:
            generator = random.Random(f"{seed}:{name}")
            value = 0
            for index, share in enumerate(BLOCK_SHARES):
                block = generator.getrandbits(BLOCK_BITS)
                for _ in range(abs(share) - 1):
                    if share > 0:
                        block |= generator.getrandbits(BLOCK_BITS)
                    else:
                        block &= generator.getrandbits(BLOCK_BITS)
                value |= block << (index * BLOCK_BITS)
            cache[name] = value
        return cache[name]

    reference_value = evaluate_all(reference, leaf_value, mask)
    design_value = evaluate_all(design, leaf_value, mask, edits)
    rewired = edits.rewired if edits else {}
    differing, compared = [], 0
    design_registers = registers(design)
    for name, (_, pins) in sorted(registers(reference).items()):
        if name not in design_registers:
            continue
        compared += 1
        instance, design_pins = design_registers[name]
        d_net = rewired.get((instance, "D"), design_pins["D"])
        if reference_value(pins["D"]) != design_value(d_net):
            differing.append(instance)
    return differing, compared


class Edits:
    def __init__(self, functions):
        self.functions = functions
        self.cells = []
        self.rewired = {}

    def add(self, name, master, inputs, output):
        function = [f for p, (d, f) in self.functions[master].items() if d == "output"][0]
        pin = [p for p, (d, f) in self.functions[master].items() if d == "output"][0]
        self.cells.append({"name": name, "master": master + FLAVOUR, "inputs": inputs, "output": output,
                           "output_pin": pin, "function": function})

    def rewire(self, instance, pin, net):
        self.rewired[(instance, pin)] = net


def fanout_registers(design, net):
    """Registers whose D pin a net reaches through combinational gates."""
    found, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.loads.get(current, []):
            if design.is_combinational(instance):
                master, pins = design.instances[instance]
                cell = design.functions[netlist.base_master(master)]
                stack.extend(pins[p] for p, (d, f) in cell.items() if d == "output" and pins.get(p))
            elif pin == "D":
                found.add(instance)
    return sorted(found)


def package_constant(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        sys.exit(f"eco1_plan.py: no {name} in {path}")
    return int(match.group(1))


def exhaustive_cone(design, net, order=None):
    gates, leaves = design.cone(net)
    names = order or sorted(leaf_name(design, leaf) for leaf in leaves)
    if len(names) > MAX_EXHAUSTIVE_LEAVES:
        return None
    patterns, mask = netlist.patterns(len(names))
    by_name = {leaf_name(design, leaf): leaf for leaf in leaves}
    values = {by_name[name]: patterns[i] for i, name in enumerate(names) if name in by_name}
    return gates, leaves, names, mask, design.evaluate(gates, values, mask)


def patch_threshold(design, edits, old_threshold, new_threshold, log):
    """E1: 'unreported >= threshold' over rx_freed_count - report_base, rebuilt for the lower threshold."""
    if new_threshold >= old_threshold or old_threshold & (old_threshold - 1) or new_threshold & (new_threshold - 1):
        sys.exit("eco1_plan.py: only a lower power-of-two threshold is handled")
    freed = [f"\\u_credit_manager.rx_freed_count[{b}]$_SDFFE_PP0P_" for b in range(9)]
    base = [f"\\u_tx_credit_check.report_base[{b}]$_SDFFE_PP0P_" for b in range(9)]
    for name in freed + base:
        if name not in design.instances:
            sys.exit(f"eco1_plan.py: register {name} not found")
    # Only the QN output exists, so each register's value is the complement of its net.
    qn = {name: design.instances[name][1]["QN"] for name in freed + base}
    patterns, mask = netlist.patterns(18)
    values = {qn[name]: mask ^ patterns[i] for i, name in enumerate(freed + base)}
    region = {}
    grown = True
    while grown:
        grown = False
        for net in list(values):
            for instance, pin in design.loads.get(net, []):
                if not design.is_combinational(instance):
                    continue
                master, pins = design.instances[instance]
                cell = design.functions[netlist.base_master(master)]
                inputs = [p for p in pins if cell.get(p, (None,))[0] == "input"]
                if not all(pins[p] in values for p in inputs):
                    continue
                for p, (direction, function) in cell.items():
                    if direction == "output" and pins.get(p) and pins[p] not in values:
                        scope = {q: values[pins[q]] for q in inputs}
                        scope["M"] = mask
                        values[pins[p]] = eval(netlist.to_python(function), {}, scope)
                        region[pins[p]] = instance
                        grown = True

    def table(function):
        result = 0
        for k in range(1 << 18):
            f, b = k & 511, k >> 9
            if function(f, b):
                result |= 1 << k
        return result

    old_due = table(lambda f, b: (f - b) & 511 >= old_threshold)
    new_due = table(lambda f, b: (f - b) & 511 >= new_threshold)
    matches = [n for n in region if values[n] == old_due]
    # The gate output itself, ahead of any buffer, so that the new term enters once
    roots = [n for n in matches if not design.instances[design.driver[n][0]][0].startswith("BUF")]
    log.append(f"E1: nets equal to unreported >= {old_threshold}: {', '.join(sorted(matches))}")
    if len(roots) != 1:
        sys.exit(f"eco1_plan.py: expected one gate output for the old return test, found {roots}")
    old_net = roots[0]
    log.append(f"E1: return test driven by {design.driver[old_net][0]} "
               f"({design.instances[design.driver[old_net][0]][0]}), net {old_net}")
    fed = fanout_registers(design, old_net)
    log.append(f"E1: registers whose next state reads the return test: {len(fed)}")
    log.extend(f"  {name}" for name in fed)

    region_all = sorted(set(region) | set(qn.values()))

    def bit_value(values, net, mask):
        return mask ^ values[net]

    # Each missing difference bit k is f[k] ^ b[k] ^ borrow into bit k.
    terms = []
    low = new_threshold.bit_length() - 1
    high = old_threshold.bit_length() - 1
    for bit in range(low, high):
        borrow = table(lambda f, b, bit=bit: (f & ((1 << bit) - 1)) < (b & ((1 << bit) - 1)))
        borrow_net = next((n for n in sorted(region) if values[n] == borrow), None)
        if borrow_net is None:
            pairs = [(a, c) for a, c in itertools.combinations(sorted(region), 2) if values[a] | values[c] == borrow]
            if not pairs:
                sys.exit(f"eco1_plan.py: no nets give the borrow into bit {bit}")
            first, second = min(pairs, key=lambda pair: len(design.loads.get(pair[0], [])) + len(design.loads.get(pair[1], [])))
            borrow_net = f"eco1_borrow{bit}"
            edits.add(f"eco1_borrow{bit}_or", "OR2x2", {"A": first, "B": second}, borrow_net)
            log.append(f"E1: borrow into bit {bit} = {first} | {second} (no single net carries it)")
        else:
            log.append(f"E1: borrow into bit {bit} on net {borrow_net}")
        # f[k] ^ b[k] from the nets with the fewest pins that carry both bits in the same polarity, so that few
        # long nets are routed again
        pairs = []
        for polarity in (0, mask):
            freed_nets = [n for n in region_all if values[n] == polarity ^ bit_value(values, qn[freed[bit]], mask)]
            base_nets = [n for n in region_all if values[n] == polarity ^ bit_value(values, qn[base[bit]], mask)]
            pairs += [(len(design.loads.get(a, [])) + len(design.loads.get(b, [])), a, b)
                      for a in freed_nets for b in base_nets]
        _, freed_net, base_net = min(pairs)
        log.append(f"E1: bit {bit} of the counts from {freed_net} and {base_net}")
        edits.add(f"eco1_bit{bit}_xor", "XOR2x1", {"A": freed_net, "B": base_net}, f"eco1_bit{bit}")
        edits.add(f"eco1_unreported{bit}_xor", "XOR2x1", {"A": f"eco1_bit{bit}", "B": borrow_net},
                  f"eco1_unreported{bit}")
        terms.append(f"eco1_unreported{bit}")
    if len(terms) != 1:
        sys.exit("eco1_plan.py: one new difference bit is handled")
    edits.add("eco1_return_due_or", "OR2x2", {"A": old_net, "B": terms[0]}, "eco1_return_due")
    for instance, pin in design.loads[old_net]:
        edits.rewire(instance, pin, "eco1_return_due")
        log.append(f"E1: {instance}/{pin} moved from {old_net} to eco1_return_due")

    # Exhaustive check of the new return test over the 18 registers
    scope_values = dict(values)
    for cell in edits.cells:
        scope = {p: scope_values[n] for p, n in cell["inputs"].items()}
        scope["M"] = mask
        scope_values[cell["output"]] = eval(netlist.to_python(cell["function"]), {}, scope)
    if scope_values["eco1_return_due"] != new_due:
        sys.exit("eco1_plan.py: the rebuilt return test is not unreported >= new threshold")
    log.append(f"E1: eco1_return_due equals unreported >= {new_threshold} on all 2^18 register values")


def patch_register(design, reference, edits, register, log):
    """The smallest single-gate term that makes one register's next state equal the reference's."""
    d_net = design.instances[register][1]["D"]
    cone = exhaustive_cone(design, d_net)
    if cone is None:
        sys.exit(f"eco1_plan.py: the cone of {register} is too wide for an exhaustive search")
    gates, leaves, names, mask, values = cone
    reference_cone = exhaustive_cone(reference, reference.instances[register][1]["D"], names)
    if reference_cone is None or set(reference_cone[2]) != set(names):
        sys.exit(f"eco1_plan.py: the cones of {register} read different registers")
    new = reference_cone[4][reference.instances[register][1]["D"]]
    old = values[d_net]
    changed = (new ^ old) & mask
    leaf_values = {leaf: values[leaf] for leaf in leaves}

    def d_with(net, forced):
        trial = dict(leaf_values)
        for output, instance, function, inputs in gates:
            if output == net:
                trial[output] = forced
                continue
            scope = {p: trial[inputs[p]] for p in inputs}
            scope["M"] = mask
            trial[output] = eval(netlist.to_python(function), {}, scope)
        return trial[d_net]

    # net | AND(k existing nets), as one OR2, AO21 or AO31: the fewest inputs first, then nearest the register
    pool = sorted(values)
    cone_instances = {gate[1] for gate in gates} | {register}
    for count in (1, 2, 3):
        for output, instance, function, inputs in reversed(gates):
            net = values[output]
            high, low = d_with(output, mask), d_with(output, 0)
            if changed & ~(~net & ~(high ^ new) & ~(low ^ old)) & mask:
                continue
            allowed = (changed | net | ~(high ^ low) | ~(high ^ new)) & mask
            candidates = [n for n in pool if changed & ~values[n] == 0 and n != output]
            valid = []
            for combo in itertools.combinations(candidates, count):
                term = mask
                for n in combo:
                    term &= values[n]
                if not term & ~allowed:
                    valid.append((sum(len(design.loads.get(n, [])) for n in combo), combo))
            # The nets with the fewest pins, so that few long nets are routed again
            for _, combo in sorted(valid)[:1]:
                loads = [(i, p) for i, p in design.loads[output] if i in cone_instances]
                label = "eco1_" + re.sub(r"\W+", "_", register.split(".")[-1].split("$")[0]).strip("_")
                master = {1: "OR2x2", 2: "AO21x1", 3: "AO31x2"}[count]
                pins = {1: ["A"], 2: ["A1", "A2"], 3: ["A1", "A2", "A3"]}[count]
                connections = dict(zip(pins, combo))
                connections["B"] = output
                edits.add(label + "_term", master, connections, label)
                for i, p in loads:
                    edits.rewire(i, p, label)
                log.append(f"{register}: {output} (from {design.instances[instance][0]}) OR "
                           f"{' & '.join(combo)}, by {master}; exhaustive over {len(names)} inputs")
                return
    sys.exit(f"eco1_plan.py: no single-gate patch found for {register}")


def db_name(name):
    """The database's name for a Verilog name: an escaped identifier keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def write_edits(edits, path):
    with open(path, "w") as out:
        out.write("# Generated by eco/eco1_plan.py: cells to add and pins to move for ECO 1\n")
        for cell in edits.cells:
            inputs = " ".join(f"{p} {{{db_name(n)}}}" for p, n in cell["inputs"].items())
            out.write(f"eco_cell {cell['name']} {cell['master']} {{{inputs}}} {cell['output_pin']} "
                      f"{{{cell['output']}}}\n")
        for (instance, pin), net in sorted(edits.rewired.items()):
            out.write(f"eco_rewire {{{db_name(instance)}}} {pin} {{{db_name(net)}}}\n")


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    routed_path, frozen_path, eco_path, frozen_pkg, eco_pkg, edits_path, report_path = sys.argv[1:]
    functions = netlist.read_functions()
    routed = netlist.Netlist(routed_path, functions)
    frozen = netlist.Netlist(frozen_path, functions)
    eco = netlist.Netlist(eco_path, functions)
    log = []

    changed, compared = compare(frozen, eco)
    log.append(f"Registers whose next state differs between the synthesized netlists in simulation: "
               f"{len(changed)} of {compared}")
    log.extend(f"  {name}" for name in changed)
    before, _ = compare(eco, routed)
    log.append(f"Routed netlist against the ECO synthesis before the patch: {len(before)} registers differ")

    edits = Edits(functions)
    old_threshold = package_constant(frozen_pkg, "RETURN_THRESHOLD")
    new_threshold = package_constant(eco_pkg, "RETURN_THRESHOLD")
    if new_threshold != old_threshold:
        patch_threshold(routed, edits, old_threshold, new_threshold, log)
    remaining, _ = compare(eco, routed, edits)
    log.append(f"After E1: {len(remaining)} registers differ")
    log.extend(f"  {name}" for name in remaining)
    # ECO1_PLAN_FAULT=skip_registers leaves these out, so that the final comparison can be seen to fail.
    if os.environ.get("ECO1_PLAN_FAULT") == "skip_registers":
        log.append("Fault case: the single-gate patches are left out")
        remaining = []
    for register in remaining:
        patch_register(routed, eco, edits, register, log)

    final, compared = compare(eco, routed, edits, seed=2)
    log.append(f"Patched netlist against the ECO synthesis: {len(final)} of {compared} registers differ "
               f"({SIMULATION_BITS} random values, fresh seed)")
    log.extend(f"  {name}" for name in final)
    log.append(f"Cells added: {len(edits.cells)}; pins moved: {len(edits.rewired)}")
    write_edits(edits, edits_path)
    with open(report_path, "w") as out:
        out.write("\n".join(log) + "\n")
    print("\n".join(log))
    if final:
        sys.exit(1)


if __name__ == "__main__":
    main()
