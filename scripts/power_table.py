#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind.

Reads the per-instance power that sign-off's power check writes
(power/instances.tsv), and the routed netlist and DEF of the same run
(layout/final.v, layout/final.def), and prints tables in reStructuredText:

* by kind: registers, clock gates, clock tree buffers, logic, macros;
* by unit: the first level of the RTL hierarchy (u_name), each split by kind;
* the register groups of most power, by RTL name without bit indexes, with
  the number of registers and their mean power.

A register or SRAM takes its unit from its name, and so does a regional clock
gate of the RTL. A gate that synthesis made of an enable, a buffer of the
clock tree or a cell of logic takes the unit of the registers and macros that
it drives, followed forward through logic and clock buffers: the unit with
most of those loads. Cells that reach none (ties, fill, antenna diodes) count
as "other".

Usage: power_table.py RUN_FOLDER [--groups N] [--title TEXT]
"""

import argparse
import collections
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
OUTPUT_PREFIXES = ("A_DOUT", "B_DOUT")
KINDS = ["registers", "clock gates", "clock tree", "logic", "macros", "other"]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            fail(f"{path}: unexpected head {head}")
        total = head.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(head)}")
            rows[fields[0]] = (fields[1], float(fields[total]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, top):
    """Instances of the top module: name -> (cell, {pin: net})."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    pattern = re.compile(
        r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;",
        re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[[^\]]*\])?)\s*\)")
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            net = unescape(net)
            if net:
                connections[pin] = net
        instances[unescape(name)] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances in {top}")
    return instances


def read_clock_nets(path):
    nets = set()
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if in_nets and line.lstrip().startswith("- ") and "USE CLOCK" in line:
                nets.add(unescape(line.split()[1]).replace("\\", ""))
    if not in_nets:
        fail(f"{path}: no NETS section")
    return nets


def unit_of(name):
    first = name.split(".")[0].split("/")[0]
    if first.startswith("u_") and "." in name:
        return re.sub(r"\[\d+\]$", "", first)
    if re.match(r"u_\w+$", first) and not re.search(r"_\d+$", first):
        return first
    return None


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def is_register(cell):
    return re.match(r"sg13g2_(s?dfr|dfrbp|sdf|dlh|dll|dfr|dff|sdfbb)", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    netlist_path = os.path.join(args.run, "layout", "final.v")
    def_path = os.path.join(args.run, "layout", "final.def")
    for path in (netlist_path, def_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    design = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                break
    if not design:
        fail(f"{def_path}: no DESIGN line")
    instances = read_netlist(netlist_path, design)
    clock_nets = read_clock_nets(def_path)

    # fill, decap and antenna cells are in the DEF and the power report only
    missing = [name for name, (cell, _) in power.items()
               if name not in instances and not re.search(r"_(fill|decap|antenna)", cell)]
    if missing:
        fail(f"{len(missing)} instances of the power report are not in the netlist, such as {missing[0]}")

    # loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith(OUTPUT_PREFIXES):
                loads[net].append((name, pin))

    # The clock network: from the nets that the DEF marks as clock nets,
    # forward through buffers, inverters and clock gates' clock pins.
    frontier = list(clock_nets)
    while frontier:
        following = []
        for net in frontier:
            for name, pin in loads.get(net, ()):
                cell, pins = instances[name]
                passes = (re.match(r"sg13g2_(buf|inv|dlygate)", cell) and pin == "A") or \
                    ("lgcp" in cell and pin == "CLK")
                if not passes:
                    continue
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS and out_net not in clock_nets:
                        clock_nets.add(out_net)
                        following.append(out_net)
        frontier = following

    # kind of each instance
    kind = {}
    for name, (cell, pins) in instances.items():
        if name not in power:
            fail(f"instance {name} has no power row")
        if cell.startswith("RM_IHPSG13") or cell.startswith("str_"):
            kind[name] = "macros"
        elif "lgcp" in cell:
            kind[name] = "clock gates"
        elif is_register(cell):
            kind[name] = "registers"
        elif any(net in clock_nets for pin, net in pins.items() if pin in OUTPUT_PINS):
            kind[name] = "clock tree"
        elif re.search(r"_(fill|decap|antenna|tie)", cell):
            kind[name] = "other"
        else:
            kind[name] = "logic"


    # unit of each instance: its own name, else the units that it drives
    unit = {}
    for name in instances:
        if kind[name] in ("registers", "macros"):
            unit[name] = unit_of(name) or "level"
        elif kind[name] == "clock gates" and unit_of(name):
            unit[name] = unit_of(name)
    memo = {}

    def driven_units(start):
        counts = collections.Counter()
        seen = {start}
        frontier = [start]
        while frontier and len(seen) < 20000:
            following = []
            for name in frontier:
                cell, pins = instances[name]
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and not pin.startswith(OUTPUT_PREFIXES):
                        continue
                    for load, _ in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in unit:
                            counts[unit[load]] += 1
                        elif load in memo:
                            counts.update(memo[load])
                        else:
                            following.append(load)
            frontier = following
        return counts

    for name in instances:
        if name in unit:
            continue
        if kind[name] == "other":
            unit[name] = "other"
            continue
        counts = driven_units(name)
        memo[name] = collections.Counter({key: 1 for key in counts}) if counts else collections.Counter()
        unit[name] = counts.most_common(1)[0][0] if counts else "other"

    total = sum(value for _, value in power.values())
    by_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, (cell, value) in power.items():
        if name not in instances:
            kind[name] = unit[name] = "other"
        by_kind[kind[name]] += value
        by_unit[unit[name]][kind[name]] += value

    def mw(value):
        return f"{value * 1e3:.2f}"

    title = args.title or f"Power of {design} by kind and unit"
    print(title)
    print("=" * len(title))
    print()
    print(f"Written by ``scripts/power_table.py`` from the sign-off run's "
          f"``power/instances.tsv``, ``layout/final.v`` and ``layout/final.def`` in "
          f"``{args.run}``: {len(power)} instances, {mw(total)} mW in all.")
    print()
    print(".. list-table:: By kind (mW)")
    print("   :header-rows: 1")
    print()
    print("   * - kind")
    print("     - mW")
    print("     - share")
    for name in KINDS:
        print(f"   * - {name}")
        print(f"     - {mw(by_kind[name])}")
        print(f"     - {100 * by_kind[name] / total:.1f}%")
    print()
    print(".. list-table:: By unit and kind (mW)")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    for name in KINDS:
        print(f"     - {name}")
    print("     - all")
    for name, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"   * - {name}")
        for kind_name in KINDS:
            print(f"     - {mw(counts[kind_name])}")
        print(f"     - {mw(sum(counts.values()))}")
    print()
    groups = collections.defaultdict(list)
    for name, (cell, value) in power.items():
        if kind[name] == "registers":
            groups[group_of(name)].append(value)
    print(f".. list-table:: The {args.groups} register groups of most power")
    print("   :header-rows: 1")
    print()
    print("   * - registers")
    print("     - count")
    print("     - mW")
    print("     - uW each")
    for name, values in sorted(groups.items(), key=lambda item: -sum(item[1]))[:args.groups]:
        print(f"   * - ``{name}``")
        print(f"     - {len(values)}")
        print(f"     - {mw(sum(values))}")
        print(f"     - {sum(values) / len(values) * 1e6:.2f}")


if __name__ == "__main__":
    main()
