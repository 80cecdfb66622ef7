#!/usr/bin/env python3
"""Scan chain order of two netlists of one level"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"X", "Y", "Q", "GCLK", "Q_N"}


def say(text):
    print(f"scan order: {text}", flush=True)


def read_netlist(path, top):
    """Instances of the top module: name -> (cell, {pin: net})"""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"module {top} in {path} has no end")
    body = text[start.end():end]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name.strip()] = (cell, dict(PIN.findall(pins)))
    if not instances:
        raise ValueError(f"no instances in module {top} of {path}")
    return instances


def predecessors(instances, macros):
    """The source of each scan input, through buffers and delay cells"""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cell in macros and pin.startswith("scan_out"):
                drivers[net] = (name, pin)
            elif cell not in macros and pin in OUTPUTS:
                drivers[net] = (name, pin)

    def source(net):
        for _ in range(64):
            if net not in drivers:
                return f"port {net}"
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cell in macros or "dfrbpq" in cell:
                return f"{name}/{pin}"
            inputs = [value for key, value in pins.items() if key not in OUTPUTS]
            if len(inputs) != 1:
                return f"{name}/{pin}"
            net = inputs[0]
        raise ValueError(f"buffer chain without end at {net}")

    order = {}
    for name, (cell, pins) in instances.items():
        if "sdfrbpq" in cell and "SCD" in pins:
            order[f"{name}/SCD"] = source(pins["SCD"])
        elif cell in macros:
            for pin, net in pins.items():
                if pin.startswith("scan_in"):
                    order[f"{name}/{pin}"] = source(net)
    return order


def chains(order):
    """Lengths of the chains, walked back from their ends"""
    following = {}
    for sink, source in order.items():
        following.setdefault(source, []).append(sink)
    lengths = {}
    for sink, source in order.items():
        if source.startswith("port "):
            length = 0
            node = sink
            while True:
                length += 1
                register = node.rsplit("/", 1)[0]
                nexts = following.get(f"{register}/Q", [])
                if len(nexts) != 1:
                    break
                node = nexts[0]
            lengths[source] = length
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--output")
    arguments = parser.parse_args()

    try:
        say(f"{arguments.top}: {arguments.start} against {arguments.final}")
        before = predecessors(read_netlist(arguments.start, arguments.top), set(arguments.macro))
        after = predecessors(read_netlist(arguments.final, arguments.top), set(arguments.macro))
    except (OSError, ValueError) as error:
        say(f"FAIL, {error}")
        return 1
    if not before:
        say("FAIL, the start has no scan registers")
        return 1

    lines = []
    changed = sorted(set(before) | set(after))
    changed = [sink for sink in changed if before.get(sink) != after.get(sink)]
    for sink in changed:
        lines.append(f"changed {sink}: {before.get(sink, 'none')} -> {after.get(sink, 'none')}")
    lengths = chains(before)
    lines.append(f"{len(before)} scan inputs, {len(lengths)} chains from ports, longest {max(lengths.values(), default=0)}")
    for line in lines[:20]:
        say(line)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            for port, length in sorted(lengths.items()):
                handle.write(f"chain from {port}: {length}\n")
    if changed:
        say(f"FAIL, {len(changed)} scan inputs take another source")
        return 1
    say(f"PASS, every chain keeps its order and length ({len(before)} scan inputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
