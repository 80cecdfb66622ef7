#!/usr/bin/env python3
# Routing change by layer between two DEF files

import argparse
import collections
import re
import sys

SHOWN = 20


class DefError(Exception):
    pass


def say(lines, text):
    print(f"eco layers: {text}", flush=True)
    lines.append(text)


def read_lef_vias(paths):
    """Layer types and the layers of each fixed via, from LEF files."""
    types = {}
    order = []
    vias = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            kind = re.search(r"\bTYPE\s+(\S+)\s*;", match.group(2), re.I)
            if kind:
                types[match.group(1)] = kind.group(1)
                order.append(match.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            vias[match.group(1)] = sorted(set(re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2), re.I)), key=lambda name: order.index(name) if name in order else len(order))
    return types, order, vias


def statements(lines):
    """Statements of a DEF section, as token lists, up to its END line."""
    tokens = []
    for line in lines:
        if line.startswith("END "):
            if tokens:
                raise DefError(f"statement cut short before '{line.strip()}'")
            return
        for token in line.split():
            if token.endswith(";"):
                if token != ";":
                    tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise DefError("file ends inside a section")


def point(tokens, index, previous):
    """A point ( x y [extension] ) at tokens[index], '*' taken from the previous point."""
    if tokens[index] != "(":
        raise DefError(f"expected '(' at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(tokens[index:end + 1])}'")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' with no point before it")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    return tuple(coordinates), end + 1


def routing(tokens, via_layers, via_metals):
    """Wires, vias and patches of a net's routing statements."""
    shapes = collections.Counter()
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            layer = tokens[index]
            index += 1
            previous = None
            while index < len(tokens) and tokens[index] != "+":
                token = tokens[index]
                if token == "NEW":
                    layer = tokens[index + 1]
                    previous = None
                    index += 2
                elif token in ("TAPER",):
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif token == "(":
                    current, index = point(tokens, index, previous)
                    if previous is not None and current != previous:
                        shapes[("wire", layer, *sorted([previous, current]))] += 1
                    previous = current
                elif token == "RECT":
                    if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise DefError(f"bad patch '{' '.join(tokens[index:index + 7])}'")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    x, y = previous
                    shapes[("patch", layer, x + dx1, y + dy1, x + dx2, y + dy2)] += 1
                    index += 7
                elif token == "VIRTUAL":
                    previous, index = point(tokens, index + 1, previous)
                else:
                    if previous is None:
                        raise DefError(f"via {token} with no point before it")
                    if token not in via_layers:
                        raise DefError(f"via {token} has no definition in the DEF or the LEF files")
                    shapes[("via", token, *previous)] += 1
                    metals = [name for name in via_layers[token] if name in via_metals]
                    if layer in metals and len(metals) == 2:
                        layer = metals[-1] if layer == metals[0] else metals[0]
                    index += 1
        else:
            index += 1
    return shapes


def read_def(path, lef_vias, types):
    """Units, components, special nets and net routing of a DEF file."""
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    units = None
    components = {}
    special = {}
    nets = {}
    via_layers = dict(lef_vias)
    metals = {name for name, kind in types.items() if kind != "CUT"}
    sections = set()
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = int(words[3])
            elif head == "VIAS":
                sections.add(head)
                for tokens in statements(lines):
                    layers = []
                    if "LAYERS" in tokens:
                        at = tokens.index("LAYERS")
                        layers = tokens[at + 1:at + 4]
                    else:
                        for at, token in enumerate(tokens):
                            if token in ("RECT", "POLYGON"):
                                layers.append(tokens[at + 1])
                    via_layers[tokens[1]] = sorted(set(layers), key=lambda name: order_of(name, types))
            elif head == "COMPONENTS":
                sections.add(head)
                for tokens in statements(lines):
                    if tokens[0] != "-":
                        raise DefError(f"bad component '{' '.join(tokens[:4])}'")
                    place = ("UNPLACED", None, None, None)
                    for at, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
                            place = (token, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                    components[tokens[1]] = (tokens[2], *place)
            elif head == "SPECIALNETS":
                sections.add(head)
                for tokens in statements(lines):
                    special[tokens[1]] = " ".join(tokens)
            elif head == "NETS":
                sections.add(head)
                for tokens in statements(lines):
                    if tokens[0] != "-":
                        raise DefError(f"bad net '{' '.join(tokens[:4])}'")
                    nets[tokens[1]] = routing(tokens, via_layers, metals)
    if units is None:
        raise DefError(f"{path} has no UNITS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise DefError(f"{path} has no {section} section")
    return units, components, special, nets, via_layers


def order_of(name, types):
    names = list(types)
    return names.index(name) if name in names else len(names)


def cut_layer(via, via_layers, types):
    for layer in via_layers.get(via, []):
        if types.get(layer) == "CUT":
            return layer
    raise DefError(f"via {via} has no cut layer in the LEF files")


def shown(items):
    listed = ", ".join(items[:SHOWN])
    return listed + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser(description="Routing change by layer between two DEF files of one level")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the final layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the layers and fixed vias (technology LEF)")
    parser.add_argument("--output", help="report file")
    arguments = parser.parse_args()

    lines = []
    fails = []

    def judge(ok, text):
        say(lines, f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            fails.append(text)

    def finish(code):
        if arguments.output:
            with open(arguments.output, "w") as report:
                report.write("\n".join(lines) + "\n")
        sys.exit(code)

    try:
        say(lines, f"start {arguments.start}")
        say(lines, f"final {arguments.final}")
        for path in (arguments.start, arguments.final):
            with open(path):
                pass
        types, layer_order, lef_vias = read_lef_vias(arguments.lef)
        if not types:
            raise DefError("no layer in the LEF files; give the technology LEF with --lef")
        start_units, start_cells, start_special, start_nets, start_vias = read_def(arguments.start, lef_vias, types)
        say(lines, f"start: {len(start_cells)} components, {len(start_special)} special nets, {len(start_nets)} nets")
        final_units, final_cells, final_special, final_nets, final_vias = read_def(arguments.final, lef_vias, types)
        say(lines, f"final: {len(final_cells)} components, {len(final_special)} special nets, {len(final_nets)} nets")
    except OSError as error:
        say(lines, f"FAIL, cannot read {error.filename}: {error.strerror}")
        finish(1)
    except (DefError, ValueError, IndexError) as error:
        say(lines, f"FAIL, cannot read the layouts: {error}")
        finish(1)
    if start_units != final_units:
        say(lines, f"FAIL, units differ: {start_units} and {final_units} per micron")
        finish(1)

    # Placement, fill included
    say(lines, "")
    say(lines, "Placement")
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    both = sorted(set(start_cells) & set(final_cells))
    resized = [f"{name} {start_cells[name][0]} to {final_cells[name][0]}" for name in both if start_cells[name][0] != final_cells[name][0]]
    moved = [name for name in both if start_cells[name][2:4] != final_cells[name][2:4]]
    turned = [name for name in both if start_cells[name][4] != final_cells[name][4]]
    status = [f"{name} {start_cells[name][1]} to {final_cells[name][1]}" for name in both if start_cells[name][1] != final_cells[name][1]]
    for label, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("re-oriented", turned), ("with another placement status", status)):
        judge(not items, f"{len(items)} components {label}" + (f": {shown(items)}" if items else ""))

    # Special nets
    changed_special = sorted(name for name in set(start_special) | set(final_special)
                             if start_special.get(name) != final_special.get(name))
    judge(not changed_special, f"{len(changed_special)} of {len(start_special)} special nets changed"
          + (f": {shown(changed_special)}" if changed_special else ""))

    # Routing by layer
    try:
        via_layers = {**start_vias, **final_vias}
        length = collections.defaultdict(lambda: [0, 0])
        patches = collections.defaultdict(lambda: [0, 0])
        cuts = collections.defaultdict(lambda: [0, 0])
        rerouted = []
        for name in sorted(set(start_nets) | set(final_nets)):
            before = start_nets.get(name, collections.Counter())
            after = final_nets.get(name, collections.Counter())
            if before == after:
                continue
            rerouted.append(name)
            for side, shapes in ((0, before - after), (1, after - before)):
                for shape, count in shapes.items():
                    if shape[0] == "wire":
                        (x1, y1), (x2, y2) = shape[2], shape[3]
                        length[shape[1]][side] += count * (abs(x2 - x1) + abs(y2 - y1))
                    elif shape[0] == "patch":
                        patches[shape[1]][side] += count
                    else:
                        cuts[cut_layer(shape[1], via_layers, types)][side] += count
    except DefError as error:
        say(lines, f"FAIL, cannot sort the routing by layer: {error}")
        finish(1)

    say(lines, "")
    say(lines, "Wires by metal layer (um of centre line)")
    say(lines, f"{'layer':<10} {'removed':>10} {'added':>10} {'change':>10} {'patches removed':>16} {'patches added':>14}")
    metals = [name for name in layer_order if types[name] == "ROUTING"]
    for layer in metals + sorted((set(length) | set(patches)) - set(metals)):
        removed_length, added_length = (value / start_units for value in length[layer])
        say(lines, f"{layer:<10} {removed_length:10.1f} {added_length:10.1f} {added_length - removed_length:+10.1f}"
            f" {patches[layer][0]:16d} {patches[layer][1]:14d}")
    say(lines, "")
    say(lines, "Vias by cut layer")
    say(lines, f"{'layer':<10} {'removed':>10} {'added':>10} {'change':>10}")
    for layer in [name for name in layer_order if types[name] == "CUT"]:
        say(lines, f"{layer:<10} {cuts[layer][0]:10d} {cuts[layer][1]:10d} {cuts[layer][1] - cuts[layer][0]:+10d}")

    say(lines, "")
    say(lines, f"{len(rerouted)} nets whose routing changed")
    for name in rerouted:
        state = "new" if name not in start_nets else "removed" if name not in final_nets else "changed"
        say(lines, f"  {name} ({state})")

    if fails:
        say(lines, f"FAIL, {len(fails)} changes outside the routing of signal nets: {'; '.join(fails[:3])}")
        finish(1)
    say(lines, f"PASS, placement and special nets unchanged, routing of {len(rerouted)} nets changed")
    finish(0)


if __name__ == "__main__":
    main()
