"""Flat gate netlists with the kit's cell functions, for finding the logic that ECO 1 changes."""
import glob
import gzip
import itertools
import os
import re

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def read_functions():
    """Output-pin functions of every kit cell, keyed by master name without its Vt suffix."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "*RVT_SS*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for cell_match in re.finditer(r"\bcell \((\w+)\) \{", text):
            cell = re.sub(r"_ASAP7_75t_R$", "", cell_match.group(1))
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+);", pin_match.group(2))
                function = re.search(r'function : "([^"]*)";', pin_match.group(2))
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            functions[cell] = pins
    return functions


def base_master(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def to_python(function):
    """A Liberty function as a Python expression over pin names and the all-ones mask M."""
    out, index = [], 0
    text = function.replace(" ", "")
    while index < len(text):
        char = text[index]
        if char == "!":
            if text[index + 1] == "(":
                depth, end = 0, index + 1
                while True:
                    depth += {"(": 1, ")": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                    end += 1
                out.append("(M^" + to_python(text[index + 1:end + 1]) + ")")
                index = end + 1
            else:
                name = re.match(r"\w+", text[index + 1:]).group(0)
                out.append("(M^" + name + ")")
                index += 1 + len(name)
        else:
            out.append({"*": "&", "+": "|"}.get(char, char))
            index += 1
    return "".join(out)


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.instances = {}     # name -> (master, {pin: net})
        self.driver = {}        # net -> (instance, pin)
        self.loads = {}         # net -> [(instance, pin)]
        self.assigns = {}
        text = re.sub(r"\(\*.*?\*\)", "", open(path).read())
        body = text[text.index(");", text.index("module ")) + 2:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
                continue
            if statement.startswith("assign "):
                left, right = statement[7:].split(" = ")
                self.assigns[left.strip()] = right.strip()
                continue
            match = re.match(r"(\S+) (\\\S+ |\S+)\s*\((.*)\)$", statement)
            if not match:
                continue
            master, name, pins_text = match.group(1), match.group(2).strip(), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\(([^()]*)\)", pins_text):
                pins[pin_match.group(1)] = pin_match.group(2).strip()
            self.instances[name] = (master, pins)
            cell = self.functions.get(base_master(master), {})
            for pin, net in pins.items():
                if not net:
                    continue
                direction = cell.get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # Registers that synthesis named only by number (recoded state machines) are matched across netlists by
        # their order.
        unnamed = sorted((name for name, (master, pins) in self.instances.items()
                          if re.fullmatch(r"_\d+_", name) and master.startswith(("DFF", "SDF"))),
                         key=lambda name: int(name.strip("_")))
        self.canonical = {name: f"unnamed_register_{index}" for index, name in enumerate(unnamed)}

    def register_name(self, instance):
        return self.canonical.get(instance, instance)

    def pin_function(self, instance, pin):
        master = self.instances[instance][0]
        return self.functions.get(base_master(master), {}).get(pin, (None, None))[1]

    def is_combinational(self, instance):
        master, pins = self.instances[instance]
        cell = self.functions.get(base_master(master))
        if not cell:
            return False
        outputs = [p for p, (d, f) in cell.items() if d == "output"]
        return bool(outputs) and all(cell[p][1] for p in outputs) and not master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG"))

    def cone(self, net, stop=lambda net: False):
        """Combinational fan-in of a net: (gates in evaluation order, leaf nets)."""
        gates, leaves, seen = [], set(), set()

        def visit(n):
            if n in seen:
                return
            seen.add(n)
            source = self.driver.get(n)
            if source is None or stop(n) or not self.is_combinational(source[0]):
                leaves.add(n)
                return
            instance, pin = source
            master, pins = self.instances[instance]
            function = self.pin_function(instance, pin)
            inputs = [p for p in pins if self.functions[base_master(master)].get(p, (None,))[0] == "input"]
            for p in inputs:
                visit(pins[p])
            gates.append((n, instance, function, {p: pins[p] for p in inputs}))

        visit(net)
        return gates, sorted(leaves)

    @staticmethod
    def evaluate(gates, values, mask):
        """Values of every gate output, given leaf values as ints of parallel bit patterns."""
        values = dict(values)
        for net, instance, function, inputs in gates:
            scope = {pin: values[inputs[pin]] for pin in inputs}
            scope["M"] = mask
            values[net] = eval(to_python(function), {}, scope)
        return values


def patterns(count):
    """Exhaustive patterns for count leaves, as one integer per leaf, bit k of each giving pattern k."""
    width = 1 << count
    mask = (1 << width) - 1
    result = []
    for index in range(count):
        half = 1 << index
        value = ((1 << half) - 1) << half
        period = 2 * half
        while period < width:
            value |= value << period
            period *= 2
        result.append(value & mask)
    return result, mask
