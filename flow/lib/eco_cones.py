#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 1 << 16
MASK = (1 << PATTERN_BITS) - 1
ECO_PREFIX = "eco1"
FANOUT_LIMIT = 7
BUFFER = "sg13g2_buf_2"


# Liberty: pin directions and output functions
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    else:
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells


# Boolean function of a Liberty string, over patterns held in integers
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            node = ("or", node, right)
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            node = ("xor", node, right)
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            node = ("and", node, right)
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            node = ("const", 0)
        elif token == "1":
            node = ("const", MASK)
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return MASK ^ evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


# Structural Verilog of one flat module
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports = {}
        self.insts = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement, library)
        for name, inst in self.insts.items():
            cell = library.get(inst["master"])
            for pin, net in inst["pins"].items():
                if net is None:
                    continue
                if cell is not None and pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

        # A macro's pin drives its net where no cell or port does
        for net, loads in list(self.loads.items()):
            if net in self.drivers:
                continue
            macro_pins = [(name, pin) for name, pin in loads if self.insts[name]["master"] not in library]
            if len(macro_pins) == 1:
                self.drivers[net] = macro_pins[0]
                loads.remove(macro_pins[0])

    @staticmethod
    def statements(body):
        statement = []
        for token in re.findall(r"\\\S+\s|[^\s;\\]+|;", body):
            if token == ";":
                yield " ".join(statement)
                statement = []
            else:
                statement.append(token.strip() if token.startswith("\\") else token)
        if statement:
            yield " ".join(statement)

    def read_statement(self, statement, library):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = (match.group(3) if match else rest).replace(",", " ").split()
            for name in names:
                name = name.lstrip("\\")
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword
            return
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            raise ValueError(f"{self.path}: assign statements are not expected")
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: unread statement: {statement[:120]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit for bit in re.split(r",", net.strip("{} ")) if bit.strip()]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net_name(bit)
            else:
                pins[pin] = self.net_name(net) if net else None
        self.insts[name] = {"master": master, "pins": pins}

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        if re.fullmatch(r"1'b[01]", text):
            return text
        return text.replace(" ", "")


def sequential(library, master):
    cell = library.get(master)
    return cell is None or cell["sequential"]


# Signatures of every net, with sources keyed by name so that both netlists
# draw the same patterns for the same register, port or macro pin
def simulate(netlist, library, source_pattern):
    values = {"1'b0": 0, "1'b1": MASK}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = source_pattern(("port", port))
    for name, inst in netlist.insts.items():
        if sequential(library, inst["master"]):
            cell = library.get(inst["master"], {"outputs": {}})
            outputs = [pin for pin, net in inst["pins"].items() if net is not None
                       and (pin in cell["outputs"] or inst["master"] not in library)
                       and netlist.drivers.get(net) == (name, pin)]
            for pin in outputs:
                values[inst["pins"][pin]] = source_pattern(("cell", name, pin))
    functions = {}
    pending = {}
    users = defaultdict(list)
    ready = []
    for name, inst in netlist.insts.items():
        if sequential(library, inst["master"]):
            continue
        cell = library[inst["master"]]
        if not cell["outputs"]:
            continue
        needed = {inst["pins"].get(pin) for pin in cell["inputs"] if inst["pins"].get(pin) is not None}
        missing = [net for net in needed if net not in values]
        pending[name] = len(missing)
        for net in missing:
            users[net].append(name)
        if not missing:
            ready.append(name)
    while ready:
        name = ready.pop()
        inst = netlist.insts[name]
        cell = library[inst["master"]]
        inputs = {pin: values.get(inst["pins"].get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["outputs"].items():
            net = inst["pins"].get(pin)
            if net is None or function is None:
                continue
            key = (inst["master"], pin)
            if key not in functions:
                functions[key] = compile_function(function)
            values[net] = functions[key](inputs) & MASK
            for user in users.pop(net, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
    unresolved = [name for name, count in pending.items() if count > 0]
    if unresolved:
        raise ValueError(f"{netlist.path}: {len(unresolved)} gates in loops or on undriven nets, such as {unresolved[:3]}")
    return values


# Patterns of each source, drawn once and kept, with the scan enable low and
# the forced bits of each source put in
def pattern_source(seed, forced):
    generator = random.Random(seed)
    patterns = {("port", "scan_en"): 0}

    def pattern(key):
        if key not in patterns:
            value = generator.getrandbits(PATTERN_BITS)
            if key in forced:
                mask, bits = forced[key]
                value = (value & ~mask & MASK) | bits
            patterns[key] = value
        return patterns[key]

    return pattern, patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--points", help="registers that a proof found changed, with inputs that show each")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    print(f"eco cones: {len(library)} cells read from the library")
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    layout = Netlist(arguments.layout, library)
    print(f"eco cones: {len(old.insts)} old, {len(new.insts)} new and {len(layout.insts)} layout cells")

    # Draw random patterns, and put the proof's counterexamples into the
    # first ones, so that a change seen only under rare inputs is seen here
    proved = []
    forced = defaultdict(lambda: [0, 0])
    if arguments.points:
        points = json.load(open(arguments.points))
        for index, point in enumerate(points):
            proved.append(point["point"].split(":")[0])
            for leaf, value in point["leaves"].items():
                name, _, pin = leaf.partition(":")
                key = ("cell", name, pin.upper()) if pin else ("port", name)
                bit = 1 << index
                forced[key][0] |= bit
                if value:
                    forced[key][1] |= bit
        print(f"eco cones: {len(proved)} changed registers and their counterexamples read from {arguments.points}")
    source_pattern, patterns = pattern_source(arguments.seed, forced)

    old_values = simulate(old, library, source_pattern)
    new_values = simulate(new, library, source_pattern)

    # enable of each register, through the clock gates above it
    def enable(netlist, values, inst):
        result = MASK
        net = netlist.insts[inst]["pins"].get("CLK")
        seen = 0
        while net is not None and seen < 8:
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] is None:
                break
            gate = netlist.insts[driver[0]]
            if "GATE" not in gate["pins"]:
                break
            result &= values.get(gate["pins"]["GATE"], 0) | values.get(gate["pins"].get("SCE"), 0)
            net = gate["pins"].get("CLK")
            seen += 1
        return result

    # enable and next state of a register: its data where enabled, else its state
    def next_state(netlist, values, pattern, name):
        gate = enable(netlist, values, name)
        data = values.get(netlist.insts[name]["pins"].get("D"), 0)
        return gate, (gate & data) | (~gate & MASK & pattern(("cell", name, "Q")))

    def registers(netlist):
        return {name for name, inst in netlist.insts.items()
                if sequential(library, inst["master"]) and "D" in inst["pins"]}

    old_registers = registers(old)
    new_registers = registers(new)
    changed = []
    for name in sorted(new_registers & old_registers):
        old_pins = old.insts[name]["pins"]
        new_pins = new.insts[name]["pins"]
        old_enable, old_next = next_state(old, old_values, source_pattern, name)
        new_enable, new_next = next_state(new, new_values, source_pattern, name)
        pins = []
        if old_next != new_next:
            pins.append("D" if old_enable == new_enable else "CLK")
        if old_values.get(old_pins.get("RESET_B"), 0) != new_values.get(new_pins.get("RESET_B"), 0):
            pins.append("RESET_B")
        if pins:
            changed.append((name, pins))
    missed = sorted(set(proved) - {name for name, _ in changed})
    if missed:
        raise SystemExit(f"eco cones: the simulation missed registers that the proof found changed: {missed[:5]}")
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    added_set = set(added)
    print(f"eco cones: {len(changed)} registers changed, {len(added)} added, {len(removed)} removed")
    if removed:
        raise SystemExit(f"eco cones: registers removed by the patch are not handled: {removed[:5]}")
    if any("CLK" in pins for _, pins in changed):
        raise SystemExit("eco cones: a changed enable of an existing register is not handled: "
                         + ", ".join(name for name, pins in changed if "CLK" in pins))
    missing = [name for name, _ in changed if name not in layout.insts]
    if missing:
        raise SystemExit(f"eco cones: changed registers missing from the layout: {missing[:5]}")

    # the macros' inputs and the output ports must not change
    for name, inst in new.insts.items():
        if inst["master"] in library or name not in old.insts:
            continue
        for pin, net in inst["pins"].items():
            old_net = old.insts[name]["pins"].get(pin)
            if net in new.loads and (name, pin) in new.loads[net] and old_values.get(old_net, 0) != new_values.get(net, 0):
                raise SystemExit(f"eco cones: macro input {name}/{pin} changed, which is not handled")
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if old_values.get(port, 0) != new_values.get(port, 0):
                raise SystemExit(f"eco cones: output {port} changed outside a register, which is not handled")

    # Compare the two synthesized netlists by random simulation, and copy the
    # fan-in cone of each changed or new register from the patched one. A
    # cone stops at every net of the layout that carries the same function,
    # so that only the logic that differs is added.

    # nets of the layout that carry a known function, simulated on the
    # layout itself with the scan enable low
    layout_values = simulate(layout, library, source_pattern)
    reusable = {}
    for net, value in layout_values.items():
        driver = layout.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        if sequential(library, layout.insts[driver[0]]["master"]):
            continue
        reusable.setdefault(value, net)

    def layout_net_of_source(net):
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco cones: net {net} of the new netlist has no driver")
        if driver[0] is None:
            return ("port", net)
        inst = driver[0]
        if inst in added_set:
            return ("pin", inst, driver[1])
        if inst in layout.insts and sequential(library, new.insts[inst]["master"]):
            return ("pin", inst, driver[1])
        return None

    # A net that is seldom 0 or seldom 1 under random inputs may match
    # another by chance, so only nets of a clear pattern are reused
    def rich(value):
        ones = bin(value).count("1")
        return min(ones, PATTERN_BITS - ones) >= PATTERN_BITS // 256

    lines = []
    counters = {"cell": 0, "net": 0}
    copied = {}
    cells_added = []

    def map_net(net):
        if net in ("1'b0", "1'b1"):
            raise SystemExit("eco cones: a constant in a cone is not handled")
        if net in copied:
            return copied[net]
        source = layout_net_of_source(net)
        if source is not None:
            if source[0] == "port":
                # a port is read behind its input buffer, where it has one
                value = new_values.get(net)
                reference = ("net", reusable[value]) if value in reusable else ("net", net)
            else:
                reference = ("pin", source[1], source[2])
            copied[net] = reference
            return reference
        value = new_values.get(net)
        if value in reusable and rich(value):
            copied[net] = ("net", reusable[value])
            return copied[net]
        driver = new.drivers[net]
        inst = new.insts[driver[0]]
        if sequential(library, inst["master"]):
            raise SystemExit(f"eco cones: cone reaches {driver[0]}, a new register or gate outside the patch")
        counters["cell"] += 1
        counters["net"] += 1
        cell_name = f"{ECO_PREFIX}_cell_{counters['cell']}"
        net_name = f"{ECO_PREFIX}_net_{counters['net']}"
        copied[net] = ("net", net_name)
        inputs = []
        for pin in library[inst["master"]]["inputs"]:
            input_net = inst["pins"].get(pin)
            if input_net is None:
                continue
            inputs.append((pin, map_net(input_net)))
        lines.append(f"eco_cell {cell_name} {inst['master']}")
        lines.append(f"eco_connect {cell_name} {driver[1]} {{net {net_name}}}")
        for pin, reference in inputs:
            lines.append(f"eco_connect {cell_name} {pin} {{{' '.join(tap(reference))}}}")
        cells_added.append((cell_name, inst["master"], driver[0]))
        return copied[net]

    # A new load goes on a net of the layout only while that net keeps one
    # load under the library's fanout limit of 8, since antenna repair may
    # add a diode, else behind a new buffer
    loads_now = {}
    buffered = {}

    def layout_net(reference):
        if reference[0] == "net":
            return reference[1] if reference[1] in layout.drivers else None
        inst = layout.insts.get(reference[1])
        return inst["pins"].get(reference[2]) if inst else None

    def load_count(net):
        return loads_now.setdefault(net, len(layout.loads.get(net, [])))

    def tap(reference):
        net = layout_net(reference)
        if net is None:
            return reference
        if load_count(net) < FANOUT_LIMIT:
            loads_now[net] += 1
            return reference
        entry = buffered.get(net)
        if entry is None or entry[1] >= FANOUT_LIMIT:
            counters["cell"] += 1
            counters["net"] += 1
            cell_name = f"{ECO_PREFIX}_cell_{counters['cell']}"
            net_name = f"{ECO_PREFIX}_net_{counters['net']}"
            lines.append(f"eco_cell {cell_name} {BUFFER}")
            lines.append(f"eco_connect {cell_name} A {{{' '.join(reference)}}}")
            lines.append(f"eco_connect {cell_name} X {{net {net_name}}}")
            cells_added.append((cell_name, BUFFER, f"load of {net}"))
            loads_now[net] += 1
            entry = [net_name, 0]
            buffered[net] = entry
        entry[1] += 1
        return ("net", entry[0])

    def leaf_key(leaf):
        name, _, pin = leaf.partition(":")
        return ("cell", name, pin.upper()) if pin else ("port", name)

    # The cube of register and port values that every counterexample shares,
    # kept to the values whose flip takes each counterexample's difference
    # away. Outside the cube the old and new cones agree, which the proof of
    # the ECO'd netlist checks in the end.
    def confining_cube():
        points = json.load(open(arguments.points))
        clocks = {"clk_core", "clk_smp"}
        common = None
        for point in points:
            leaves = {leaf: value for leaf, value in point["leaves"].items() if leaf not in clocks}
            common = dict(leaves) if common is None else {k: v for k, v in common.items() if leaves.get(k) == v}
        literals = sorted(common or {})
        if not literals:
            return []
        count = len(points)
        forced_test = defaultdict(lambda: [0, 0])
        for block in range(len(literals) + 1):
            for index, point in enumerate(points):
                bit = 1 << (block * count + index)
                for leaf, value in point["leaves"].items():
                    if leaf in clocks:
                        continue
                    if block > 0 and leaf == literals[block - 1]:
                        value = 1 - value
                    key = leaf_key(leaf)
                    forced_test[key][0] |= bit
                    if value:
                        forced_test[key][1] |= bit
        test_pattern, _ = pattern_source(arguments.seed + 1, forced_test)

        old_test = simulate(old, library, test_pattern)
        new_test = simulate(new, library, test_pattern)

        def differs(name, bit):
            old_next = next_state(old, old_test, test_pattern, name)[1]
            new_next = next_state(new, new_test, test_pattern, name)[1]
            return (old_next ^ new_next) >> bit & 1

        registers_of = [point["point"].split(":")[0] for point in points]
        needed = []
        for block, literal in enumerate(literals, 1):
            if all(differs(name, index) and not differs(name, block * count + index)
                   for index, name in enumerate(registers_of)):
                needed.append((leaf_key(literal), common[literal]))
        print(f"eco cones: the change lies in a cube of {len(needed)} values: "
              + ", ".join(f"{key[1]}={value}" for key, value in needed))
        return needed

    # Each changed register keeps its old cone behind a multiplexer that
    # takes, under the cube, the new cone with the cube's values folded in
    def patch_under_cube(cube):
        folded = {key: (MASK if value else 0) for key, value in cube}
        cube_generator = random.Random(arguments.seed + 2)
        cube_patterns = {("port", "scan_en"): 0}

        def cube_pattern(key):
            if key in folded:
                return folded[key]
            if key not in cube_patterns:
                cube_patterns[key] = source_pattern(key) if key in patterns else cube_generator.getrandbits(PATTERN_BITS)
            return cube_patterns[key]

        new_cube = simulate(new, library, cube_pattern)
        layout_cube = simulate(layout, library, cube_pattern)
        reusable_cube = {}
        for net, value in layout_cube.items():
            driver = layout.drivers.get(net)
            if driver is None or driver[0] is None or sequential(library, layout.insts[driver[0]]["master"]):
                continue
            reusable_cube.setdefault(value, net)
        ties = {}
        folded_nets = {}

        def new_cell(master):
            counters["cell"] += 1
            counters["net"] += 1
            cell_name = f"{ECO_PREFIX}_cell_{counters['cell']}"
            net_name = f"{ECO_PREFIX}_net_{counters['net']}"
            lines.append(f"eco_cell {cell_name} {master}")
            return cell_name, net_name

        def tie(value):
            if value not in ties:
                master, pin = ("sg13g2_tiehi", "L_HI") if value else ("sg13g2_tielo", "L_LO")
                cell_name, net_name = new_cell(master)
                lines.append(f"eco_connect {cell_name} {pin} {{net {net_name}}}")
                cells_added.append((cell_name, master, "constant"))
                ties[value] = ("net", net_name)
            return ties[value]

        def gate(master, inputs, origin):
            cell_name, net_name = new_cell(master)
            output = [pin for pin in library[master]["outputs"]][0]
            lines.append(f"eco_connect {cell_name} {output} {{net {net_name}}}")
            for pin, reference in inputs:
                lines.append(f"eco_connect {cell_name} {pin} {{{' '.join(tap(reference))}}}")
            cells_added.append((cell_name, master, origin))
            return ("net", net_name)

        # an inverse stands as a mark until a cell reads it
        def invert(reference):
            return reference[1] if reference[0] == "not" else ("not", reference)

        inverters = {}

        def real(reference):
            if reference[0] != "not":
                return reference
            key = reference[1]
            if key not in inverters:
                inverters[key] = gate("sg13g2_inv_1", [("A", key)], "inverse")
            return inverters[key]

        def fold(net):
            if net in folded_nets:
                return folded_nets[net]
            value = new_cube.get(net)
            if value == 0 or value == MASK:
                result = ("const", 1 if value else 0)
            elif (source := layout_net_of_source(net)) is not None and source[0] == "pin":
                result = ("pin", source[1], source[2])
            elif source is not None and value not in reusable_cube:
                result = ("net", net)
            elif value in reusable_cube and rich(value):
                result = ("net", reusable_cube[value])
            else:
                driver = new.drivers[net]
                inst = new.insts[driver[0]]
                if sequential(library, inst["master"]):
                    raise SystemExit(f"eco cones: folded cone reaches {driver[0]}")
                cell = library[inst["master"]]
                inputs = [(pin, fold(inst["pins"][pin])) for pin in cell["inputs"] if inst["pins"].get(pin) is not None]
                free = [(pin, ref) for pin, ref in inputs if ref[0] != "const"]
                function = compile_function(cell["outputs"][driver[1]])
                table = []
                for code in range(1 << len(free)):
                    values = {pin: (MASK if ref[1] else 0) for pin, ref in inputs if ref[0] == "const"}
                    for position, (pin, _) in enumerate(free):
                        values[pin] = MASK if code >> position & 1 else 0
                    table.append(1 if function(values) else 0)
                used = [position for position in range(len(free))
                        if any(table[code] != table[code ^ (1 << position)] for code in range(len(table)))]
                if not used:
                    result = ("const", table[0])
                elif len(used) == 1:
                    position = used[0]
                    follows = all(table[code] == (code >> position & 1) for code in range(len(table)))
                    result = free[position][1] if follows else invert(free[position][1])
                else:
                    result = gate(inst["master"], [(pin, tie(ref[1]) if ref[0] == "const" else real(ref))
                                                   for pin, ref in inputs], driver[0])
            folded_nets[net] = result
            return result

        # the cube's select, an AND of its values, and its complement
        def reference_of(key):
            if key[0] == "port":
                value = layout_values.get(key[1])
                return ("net", reusable[value]) if value in reusable else ("net", key[1])
            return ("pin", key[1], key[2])

        groups = []
        ones = [reference_of(key) for key, value in cube if value]
        zeros = [reference_of(key) for key, value in cube if not value]
        and_cells = {2: "sg13g2_and2_1", 3: "sg13g2_and3_1", 4: "sg13g2_and4_1"}
        nor_cells = {2: "sg13g2_nor2_1", 3: "sg13g2_nor3_1", 4: "sg13g2_nor4_1"}
        pins_of = {2: ["A", "B"], 3: ["A", "B", "C"], 4: ["A", "B", "C", "D"]}
        for start in range(0, len(zeros), 4):
            part = zeros[start:start + 4]
            if len(part) == 1:
                groups.append(gate("sg13g2_inv_1", [("A", part[0])], "cube"))
            else:
                groups.append(gate(nor_cells[len(part)], list(zip(pins_of[len(part)], part)), "cube"))
        groups.extend(ones)
        while len(groups) > 1:
            part, groups = groups[:4], groups[4:]
            groups.append(gate(and_cells[len(part)], list(zip(pins_of[len(part)], part)), "cube") if len(part) > 1 else part[0])
        select = groups[0]
        select_inverse = None

        # buffered copies of the select, a few loads each
        copies = []

        def select_copy(inverse=False):
            nonlocal select_inverse
            source = select
            if inverse:
                if select_inverse is None:
                    select_inverse = gate("sg13g2_inv_1", [("A", select)], "cube")
                return select_inverse
            if not copies or copies[-1][1] >= 6:
                copies.append([gate(BUFFER, [("A", source)], "cube"), 0])
            copies[-1][1] += 1
            return copies[-1][0]

        for name, _ in changed:
            old_d = layout.insts[name]["pins"]["D"]
            folded_d = fold(new.insts[name]["pins"]["D"])
            if folded_d == ("const", 0):
                patched = gate("sg13g2_and2_1", [("A", ("net", old_d)), ("B", select_copy(inverse=True))], name)
            elif folded_d == ("const", 1):
                patched = gate("sg13g2_or2_1", [("A", ("net", old_d)), ("B", select_copy())], name)
            else:
                patched = gate("sg13g2_mux2_1", [("A0", ("net", old_d)), ("A1", real(folded_d)), ("S", select_copy())], name)
            lines.append(f"eco_reconnect {{{name}}} D {{{' '.join(patched)}}}")

    # new registers first, so that cones may read them
    new_gates = {}
    for name in added:
        inst = new.insts[name]
        lines.append(f"eco_register {{{name}}} {inst['master']}")
    for name in added:
        inst = new.insts[name]
        clock = inst["pins"]["CLK"]
        driver = new.drivers[clock]
        gate = new.insts[driver[0]]
        clocked = {load for load, _ in new.loads[clock]}
        if "GATE" not in gate["pins"] or not clocked <= added_set:
            raise SystemExit(f"eco cones: new register {name} is not behind an enable gate of new registers alone")
        new_gates.setdefault(driver[0], []).append(name)
    gate_names = {}
    for number, (gate_origin, members) in enumerate(new_gates.items(), 1):
        gate = new.insts[gate_origin]
        gate_name = f"{ECO_PREFIX}_gate_{number}"
        gate_names[gate_name] = gate_origin
        # the gate's clock comes from a leaf beside an existing register's own gate
        parent_clock = gate["pins"]["CLK"]
        anchor = None
        for register, _ in changed:
            gate_of = new.drivers.get(new.insts[register]["pins"]["CLK"])
            if gate_of and gate_of[0] and new.insts[gate_of[0]]["pins"].get("CLK") == parent_clock:
                anchor = register
                break
        if anchor is None:
            raise SystemExit(f"eco cones: no changed register shares the parent clock of {gate_origin}")
        lines.append(f"eco_gate {{{gate_name}}} {gate['master']} {{{anchor}}} {{{' '.join(members)}}}")
        lines.append(f"eco_connect {{{gate_name}}} GATE {{{' '.join(tap(map_net(gate['pins']['GATE'])))}}}")
    if added:
        chain = sorted(added, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        lines.append(f"eco_scan_insert {{{anchor}}} {{{' '.join(chain)}}}")
    # A new register takes its clear from the leaf of the reset tree that
    # clears a kept register of the same reset, one after another, so that
    # no root of that tree gets the new loads.
    # A new register takes its clear from a leaf of the reset tree that
    # clears a register of its own module, changed ones first, so that no
    # root or far branch of that tree gets the new loads.
    module = {name: name.rsplit(".", 1)[0] if "." in name else "" for name in added}
    kept_order = [name for name, _ in changed] + sorted(new_registers & old_registers & set(layout.insts))
    cleared_by = defaultdict(list)
    for name in kept_order:
        cleared_by[new.insts[name]["pins"].get("RESET_B")].append(name)
    for index, name in enumerate(added):
        inst = new.insts[name]
        lines.append(f"eco_connect {{{name}}} D {{{' '.join(tap(map_net(inst['pins']['D'])))}}}")
        siblings = [sibling for sibling in cleared_by.get(inst["pins"]["RESET_B"], [])
                    if sibling.startswith(module[name] + ".")]
        reference = None
        for sibling in siblings[index % max(len(siblings), 1):] + siblings[:index % max(len(siblings), 1)]:
            net = layout.insts[sibling]["pins"].get("RESET_B")
            if net is not None and load_count(net) < FANOUT_LIMIT:
                reference = ("pin", sibling, "RESET_B")
                break
        if reference is None:
            reference = ("pin", siblings[0], "RESET_B") if siblings else map_net(inst["pins"]["RESET_B"])
        reference = tap(reference)
        lines.append(f"eco_connect {{{name}}} RESET_B {{{' '.join(reference)}}}")
    cube = confining_cube() if arguments.points and all(pins == ["D"] for _, pins in changed) else []
    if cube:
        patch_under_cube(cube)
    else:
        for name, pins in changed:
            for pin in pins:
                lines.append(f"eco_reconnect {{{name}}} {pin} {{{' '.join(tap(map_net(new.insts[name]['pins'][pin])))}}}")

    with open(arguments.edits, "w") as handle:
        handle.write("# Edits of the functional ECO, written from the synthesized netlists\n\n")
        handle.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write(f"old {arguments.old}\nnew {arguments.new}\nlayout {arguments.layout}\n")
        handle.write(f"registers changed {len(changed)}\n")
        for name, pins in changed:
            handle.write(f"  changed {name} {','.join(pins)}\n")
        handle.write(f"registers added {len(added)}\n")
        for name in added:
            handle.write(f"  added {name} {new.insts[name]['master']}\n")
        handle.write(f"enable gates added {len(gate_names)}\n")
        for name, origin in gate_names.items():
            handle.write(f"  gate {name} {new.insts[origin]['master']} from {origin}\n")
        handle.write(f"logic cells added {len(cells_added)}\n")
        for cell_name, master, origin in cells_added:
            handle.write(f"  cell {cell_name} {master} from {origin}\n")
    print(f"eco cones: {len(changed)} registers changed, {len(added)} added, {len(new_gates)} enable gates, "
          f"{len(cells_added)} logic cells copied; edits in {arguments.edits}")


if __name__ == "__main__":
    sys.exit(main())
