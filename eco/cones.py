"""Register pins whose logic differs between the release's synthesis and that
of the changed RTL, and the new netlist's cells for them, as an edit list
for the ECO stage."""
import argparse
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", re.S)
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
SEQUENTIAL_INPUTS = {"D", "RESET_B", "SET_B", "GATE", "SCE", "SCD"}
SUPPLIES = {"VDD", "VSS"}
# Random vectors in three parts: even bits, then bits mostly high and mostly
# low, so that wide AND and OR terms also toggle.
PART = 4096
BITS = 3 * PART
MASK = (1 << BITS) - 1
EXHAUSTIVE_SUPPORT = 14


class EcoError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def stored_inverted(instance):
    match = REGISTER_SUFFIX.search(instance)
    return bool(match) and "1" in match.group(0)


def liberty_cells(paths):
    # Each cell's output functions, as Python expressions, and which cells
    # hold state
    cells = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                cells[cell].setdefault(pin, None)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if cell and pin and match and pin in cells[cell]:
                cells[cell][pin] = python_function(match.group(1))
            if cell and re.match(r"\s*(ff|ff_bank|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", line):
                sequential.add(cell)
    return cells, sequential


def python_function(text):
    if re.search(r"[^\w\s!*&+|^()']", text):
        raise EcoError(f"unread Liberty function {text!r}")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, cells, sequential):
        text = Path(path).read_text()
        self.path = path
        self.inputs, self.outputs = set(), set()
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?(.*?);", text, re.M):
            ports = self.inputs if kind == "input" else self.outputs
            for name in names.split(","):
                ports.add(plain(name))
        self.cells = {}
        self.driver = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire"):
                continue
            if cell not in cells:
                raise EcoError(f"{path}: cell {cell} is in no Liberty file")
            pins = {}
            for pin, expression in CONNECTION.findall(body.strip()):
                expression = expression.strip()
                if expression.startswith("{"):
                    bits = [plain(bit) for bit in expression.strip("{} \n").split(",")]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif expression:
                    pins[pin] = plain(expression)
            self.cells[plain(name)] = (cell, pins)
            for pin, net in pins.items():
                if pin in cells[cell] or pin.split("[")[0] in cells[cell]:
                    self.driver[net] = (plain(name), pin)
        self.library = cells
        self.sequential = sequential
        self.registers = {}
        for name, (cell, pins) in self.cells.items():
            if cell in sequential:
                if base_name(name) in self.registers:
                    raise EcoError(f"{path}: two registers named {base_name(name)}")
                self.registers[base_name(name)] = name
        self.values = {}

    def is_leaf(self, cell):
        return cell in self.sequential or self.library[cell] and any(
            function is None for function in self.library[cell].values())

    def inputs_of(self, name):
        cell, pins = self.cells[name]
        return {pin: net for pin, net in pins.items()
                if pin not in self.library[cell] and pin.split("[")[0] not in self.library[cell] and pin not in SUPPLIES}

    def endpoints(self):
        # Every data input of a register or macro, and every output port
        found = {}
        for name, (cell, pins) in self.cells.items():
            if not self.is_leaf(cell):
                continue
            for pin, net in self.inputs_of(name).items():
                if cell in self.sequential and pin not in SEQUENTIAL_INPUTS:
                    continue
                key = base_name(name) if cell in self.sequential else name
                found[(key, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found

    def value(self, net, leaf_value, cache=None):
        # The net's value on every vector at once, and the leaves it reads
        values = self.values if cache is None else cache
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.driver:
                values[current] = leaf_value(("port", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.cells[name]
            if self.is_leaf(cell):
                key = (base_name(name), pin) if cell in self.sequential else (name, pin)
                values[current] = leaf_value(key)
                stack.pop()
                continue
            inputs = self.inputs_of(name)
            missing = [input_net for input_net in inputs.values() if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: values[input_net][0] for input_pin, input_net in inputs.items()}
            scope.update(MASK=MASK, ZERO=0)
            support = frozenset().union(*(values[input_net][1] for input_net in inputs.values()))
            values[current] = (eval(self.library[cell][pin], {}, scope) & MASK, support)
            stack.pop()
        return values[net]


def exhaustive_equal(first, first_net, second, second_net, support, first_leaf, second_leaf, inverted=False):
    # Both cones on every assignment of their common leaves
    variables = sorted(support)
    size = 1 << len(variables)
    patterns = {}
    for index, variable in enumerate(variables):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        for start in range(0, size, 2 * period):
            pattern |= block << start
        patterns[variable] = pattern & ((1 << size) - 1)

    def leaf(side_leaf):
        return lambda key: (patterns[next(iter(side_leaf(key)[1]))], frozenset())
    mask = (1 << size) - 1
    first_value = first.value(first_net, leaf(first_leaf), {})[0] & mask
    second_value = second.value(second_net, leaf(second_leaf), {})[0] & mask
    return first_value == (second_value ^ mask if inverted else second_value)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edit list to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells, sequential = liberty_cells(arguments.liberty)
        old = Netlist(arguments.old, cells, sequential)
        new = Netlist(arguments.new, cells, sequential)
        if set(old.registers) != set(new.registers):
            gone = sorted(set(old.registers) - set(new.registers))
            added = sorted(set(new.registers) - set(old.registers))
            raise EcoError(f"registers differ: removed {gone[:5]}, added {added[:5]}")
        old_endpoints = old.endpoints()
        new_endpoints = new.endpoints()
        if set(old_endpoints) != set(new_endpoints):
            raise EcoError("the registers', macros' and ports' pins differ between the netlists")

        # A register that synthesis stores inverted (a set to 1 on a flop
        # that only resets) in one netlist and not in the other holds a new
        # value, so the two netlists read different variables from it.
        redefined = {base for base, name in new.registers.items()
                     if stored_inverted(name) != stored_inverted(old.registers[base])}
        generator = random.Random(20261222)
        variables = {}

        def random_word():
            even = generator.getrandbits(PART)
            high = generator.getrandbits(PART) | generator.getrandbits(PART) | generator.getrandbits(PART)
            low = generator.getrandbits(PART) & generator.getrandbits(PART) & generator.getrandbits(PART)
            return even | high << PART | low << 2 * PART

        def leaf_value(side):
            def value(key):
                if key[0] in redefined:
                    key = (side,) + key
                if key not in variables:
                    variables[key] = random_word()
                return variables[key], frozenset([key])
            return value

        def same_function(old_net, new_net, inverted=False):
            old_result = old.value(old_net, old_value)
            new_result = new.value(new_net, new_value)
            new_bits = new_result[0] ^ MASK if inverted else new_result[0]
            if old_result != (new_bits, new_result[1]):
                return False
            if len(new_result[1]) <= EXHAUSTIVE_SUPPORT:
                return exhaustive_equal(old, old_net, new, new_net, new_result[1], old_value, new_value, inverted)
            return not inverted

        old_value, new_value = leaf_value("old"), leaf_value("new")
        changed = sorted(key for key in new_endpoints if not same_function(old_endpoints[key], new_endpoints[key]))
        if not changed:
            raise EcoError("no register's logic changed")
        for owner, pin in changed:
            if owner not in new.registers:
                raise EcoError(f"the logic at {owner} {pin} changed, and only registers are handled")
    except EcoError as error:
        sys.exit(f"cones: {error}")

    # A new net equal on every vector to a net of the release's netlist is
    # taken from the database under that net's name, and a net that an
    # unchanged register pin reads is taken at that pin.
    old_by_value = {}
    for net in old.driver:
        name, pin = old.driver[net]
        if not old.is_leaf(old.cells[name][0]) and not old.cells[name][0].startswith("sg13g2_tie"):
            old_by_value.setdefault(old.value(net, old_value), []).append(net)
    unchanged_pins = {}
    for key, net in new_endpoints.items():
        if key not in changed and key[0] in new.registers:
            unchanged_pins.setdefault(net, []).append(key)

    lines = []
    created = {}
    new_cells = []
    reused = []

    def source(net):
        if net in created:
            return created[net]
        if net in new.driver:
            name, pin = new.driver[net]
            cell, pins = new.cells[name]
            if new.is_leaf(cell):
                created[net] = f"[register_net {tcl_word(base_name(name))} {pin}]"
                return created[net]
            if cell.startswith("sg13g2_tie"):
                sys.exit(f"cones: a tie cell ({name}) in a changed cone is not handled")
        if net not in new.driver:
            if net not in new.inputs:
                sys.exit(f"cones: net {net} of the new netlist has no driver")
            created[net] = f"[port_net {tcl_word(net)}]"
            return created[net]

        # Candidates in the database: release nets of the same function, the
        # pins of unchanged registers that read it, and release nets of its
        # complement. The ECO stage takes the nearest, with an inverter for a
        # complement.
        value, support = new.value(net, new_value)
        same = [old_net for old_net in old_by_value.get((value, support), []) if same_function(old_net, net)]
        pins = unchanged_pins.get(net, [])
        complements = [old_net for old_net in old_by_value.get((value ^ MASK, support), [])
                       if same_function(old_net, net, inverted=True)]
        if same or pins or complements:
            direct = [f"{{net {tcl_word(old_net)}}}" for old_net in same]
            direct += [f"{{pin {tcl_word(owner)} {pin}}}" for owner, pin in pins]
            inverse = [f"{{net {tcl_word(old_net)}}}" for old_net in complements]
            variable = f"eco_source_{len(reused)}"
            lines.append(f"set {variable} [eco_source {{{' '.join(direct)}}} {{{' '.join(inverse)}}}]")
            created[net] = f"${variable}"
            reused.append(net)
            return created[net]
        name, pin = new.driver[net]
        cell, pins = new.cells[name]
        inputs = {input_pin: source(input_net) for input_pin, input_net in sorted(new.inputs_of(name).items())}
        variable = f"eco_net_{len(new_cells)}"
        new_cells.append((cell, name))
        lines.append(f"set {variable} [eco_cell {cell} {pin} [list "
                     + " ".join(f"{input_pin} {value}" for input_pin, value in inputs.items()) + "]]")
        created[net] = f"${variable}"
        return created[net]

    for owner, pin in changed:
        lines.append(f"eco_target {tcl_word(owner)}")
        lines.append(f"eco_connect {tcl_word(owner)} {pin} {source(new_endpoints[(owner, pin)])}")

    Path(arguments.tcl).write_text("# Written by eco/cones.py from the two syntheses.\n" + "\n".join(lines) + "\n")
    report = [f"changed register pins: {len(changed)}",
              f"new cells: {len(new_cells)}",
              f"nets taken from the database: {len(reused)}",
              f"registers of a new kind: {' '.join(sorted(redefined)) or 'none'}"]
    report += [f"pin {owner} {pin}" for owner, pin in changed]
    report += [f"cell {cell} (synthesis: {name})" for cell, name in new_cells]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    main()
