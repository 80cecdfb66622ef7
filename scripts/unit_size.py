#!/usr/bin/env python3
# Size by unit

import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
OUT = os.path.abspath(os.environ.get("UNIT_SIZE_OUT", os.path.join(ROOT, "build", "unit_size")))
THREADS = os.environ.get("UNIT_SIZE_THREADS", "4")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBS = [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_slow_1p08V_125C.lib") for name in (
    "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]

# The scan step replaces each sg13g2_dfrbpq_1 (49.0 um2) with sg13g2_sdfrbpq_1
# (63.5 um2), so the outline counts this much more for every register.
SCAN_AREA = 14.515

# synthesis runs by name, level and LAGS
RUNS = [("str_lane_24", "str_lane", 24), ("str_lane_32", "str_lane", 32), ("str_top", "str_top", 0)]

# units of each level by instance pattern
LANE_UNITS = [
    ("u_capture", "afe_capture"),
    ("u_fifo", "cdc_fifo"),
    ("u_framer", "lane_framer"),
    ("u_delay_line", "delay_line"),
    ("u_correlator", "lag_correlator"),
    ("u_search", "window_search"),
    ("u_realign", "realign"),
    ("u_tap_store", "tap_store"),
    ("u_equalizer", "tone_equalizer"),
    ("u_regs", "lane_regs"),
]
TOP_UNITS = [
    ("u_pkt_decoder", "pkt_decoder"),
    ("u_fft_arbiter", "fft_arbiter"),
    ("u_reorder*", "tone_reorder (four)"),
    ("u_tone_merge", "tone_merge"),
]
OTHER = "clock gates, reset synchronizers and glue"


def say(text):
    print(f"unit size: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def tool_command():
    """The synthesis command, from the tool settings"""
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "--eval",
         "show-synth: ; @echo $(SYNTH_TOOL)", "show-synth"],
        cwd=ROOT, capture_output=True, text=True)
    command = result.stdout.strip()
    if result.returncode != 0 or not command:
        fail("no synthesis command (SYNTH_TOOL) in tools/tools.mk")
    return command


def cell_areas(paths):
    """Area of every cell of the Liberty files"""
    areas = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    current = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match and current and current not in areas:
                    areas[current] = float(match.group(1))
    if not areas:
        fail(f"no cell area in {', '.join(paths)}")
    return areas


def sequential_cells():
    """Library cells that hold state, apart from clock gates"""
    cells = set()
    current = None
    with open(CELL_LIB) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                current = match.group(1)
            elif current and re.match(r"\s*(ff|latch)\s*\(", line) and "gcp" not in current:
                cells.add(current)
    if not cells:
        fail(f"no register cell in {CELL_LIB}")
    return cells


def synthesize(command, name, level, lags):
    design = json.load(open(os.path.join(ROOT, "designs", f"{level}.json")))
    work = os.path.join(OUT, name)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{level}.v")
    log = os.path.join(work, "synth.log")
    say(f"synthesizing {level}{f' at LAGS = {lags}' if lags else ''} into {work}")
    arguments = [command, "tools/unit_size.tcl", level, work, f"constraints/{level}.func.sdc",
                 THREADS, str(lags), *design["files"]]
    with open(log, "w") as handle:
        status = subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(netlist):
        fail(f"synthesis of {name} ended with exit {status}, see {log}")
    return netlist, log


def read_netlist(path):
    """Instances of each module, as (master, name)"""
    modules = defaultdict(list)
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            match = re.match(r"  (\S+)\s+(\\\S+|[\w$]+)\s*\(", line)
            if module and match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                modules[module].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def cell_area(master, areas):
    """Area of one library cell; a cell that the library lacks stops the run"""
    if master not in areas:
        fail(f"no area for the cell {master} in the Liberty files")
    return areas[master]


def count(modules, module, registers, areas):
    """Standard cells, registers, macros, standard-cell area and macro area below one module"""
    cells = flops = macros = 0
    area = macro_area = 0.0
    for master, _ in modules[module]:
        if master.startswith("RM_IHPSG13_"):
            macros += 1
            macro_area += cell_area(master, areas)
        elif master.startswith("sg13g2_"):
            cells += 1
            flops += master in registers
            area += cell_area(master, areas)
        elif master in modules:
            below = count(modules, master, registers, areas)
            cells, flops, macros = cells + below[0], flops + below[1], macros + below[2]
            area, macro_area = area + below[3], macro_area + below[4]
    return cells, flops, macros, area, macro_area


def units_of(modules, top, units, registers, areas):
    """Figures of each unit, the rest of the level under OTHER"""
    figures = {unit: [0, 0, 0, 0.0, 0.0] for _, unit in units}
    figures[OTHER] = [0, 0, 0, 0.0, 0.0]
    for master, name in modules[top]:
        if master.startswith("sg13g2_"):
            figures[OTHER][0] += 1
            figures[OTHER][1] += master in registers
            figures[OTHER][3] += cell_area(master, areas)
            continue
        if master not in modules:
            continue
        unit = next((unit for pattern, unit in units if re.fullmatch(pattern.replace("*", r"\d+"), name)), OTHER)
        for index, value in enumerate(count(modules, master, registers, areas)):
            figures[unit][index] += value
    return figures


def with_scan(area, registers):
    """Standard-cell area as the outline counts it, once scan flops replace the registers"""
    return area + SCAN_AREA * registers


def run_total(log):
    """Cells and registers of the whole level, as the synthesis run counts them"""
    with open(log) as handle:
        for line in handle:
            match = re.match(r"unit size: \w+ holds (\d+) cells and (\d+) registers in all", line)
            if match:
                return int(match.group(1)), int(match.group(2))
    fail(f"no cell total in {log}")


def run_area(work):
    """Area of the whole level, SRAMs included, as the synthesis run reports it"""
    path = os.path.join(work, "results.rpt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"area\s+([0-9.]+)\s*$", line)
                if match:
                    return float(match.group(1))
    fail(f"no area in {path}")


def earlier_run(name, level):
    """Netlist and log of an earlier run in the output folder"""
    work = os.path.join(OUT, name)
    netlist = os.path.join(work, f"{level}.v")
    log = os.path.join(work, "synth.log")
    for path in (netlist, log):
        if not os.path.exists(path):
            fail(f"{path} is missing, so {name} cannot be read again")
    say(f"reading {level} from the earlier run in {work}")
    return netlist, log


def main():
    # With --again the netlists and logs of the last run in UNIT_SIZE_OUT are
    # read again, and nothing is synthesized.
    again = sys.argv[1:] == ["--again"]
    if sys.argv[1:] and not again:
        fail(f"unknown arguments {' '.join(sys.argv[1:])}, only --again is known")
    command = None if again else tool_command()
    registers = sequential_cells()
    say(f"register cells of the library: {', '.join(sorted(registers))}")
    areas = cell_areas([CELL_LIB] + SRAM_LIBS)
    say(f"cell areas of {len(areas)} library cells and SRAMs read")
    results = {}
    for name, level, lags in RUNS:
        if again:
            netlist, log = earlier_run(name, level)
        else:
            netlist, log = synthesize(command, name, level, lags)
        modules = read_netlist(netlist)
        if level not in modules or not modules[level]:
            fail(f"{name}: the netlist {netlist} holds no module {level} with instances")
        units = LANE_UNITS if level == "str_lane" else TOP_UNITS
        figures = units_of(modules, level, units, registers, areas)
        cells, flops, macros, area, macro_area = count(modules, level, registers, areas)
        boxes = sum(1 for master, _ in modules[level] if master == "str_lane")
        total_cells, total_flops = run_total(log)
        total_area = run_area(os.path.dirname(log))

        # The sum of the units must be the level, as the run itself counts it
        if cells + macros + boxes != total_cells or flops != total_flops:
            fail(f"{name}: units add up to {cells} cells, {macros} macros, {boxes} lanes and "
                 f"{flops} registers, the run counts {total_cells} cells and {total_flops} registers")
        missing = [unit for unit, values in figures.items() if unit != OTHER and values[0] == 0]
        if missing:
            fail(f"{name}: no cells in {', '.join(missing)}")

        # The cell areas of the netlist must give the area that the run reports
        if abs(area + macro_area - total_area) > 0.5:
            fail(f"{name}: cells of {area:.1f} um2 and SRAMs of {macro_area:.1f} um2 add up to "
                 f"{area + macro_area:.1f} um2, the run reports {total_area:.1f} um2")
        say(f"{name}: {cells} standard cells, {flops} registers, {macros} SRAMs"
            f"{f', {boxes} lanes as boxes' if boxes else ''}")
        for unit, values in figures.items():
            say(f"  {unit:44s} {values[0]:7d} cells {values[1]:6d} registers")
        say(f"{name}: standard-cell area {area:,.1f} um2 without the SRAMs ({macro_area:,.1f} um2), "
            f"{with_scan(area, flops):,.1f} um2 with scan")
        for unit, values in figures.items():
            say(f"  {unit:44s} {values[3]:11,.1f} um2 {with_scan(values[3], values[1]):11,.1f} um2 with scan")
        results[name] = (figures, cells, flops, area)

    # One table for the lane at both lag counts and one for the top
    lane24, lane32 = results["str_lane_24"], results["str_lane_32"]
    lane_rows = [[unit, *(f"{value:,}" for value in lane24[0][unit][:2] + lane32[0][unit][:2])]
                 for _, unit in LANE_UNITS + [(None, OTHER)]]
    lane_rows.append(["lane", *(f"{value:,}" for value in (lane24[1], lane24[2], lane32[1], lane32[2]))])
    top = results["str_top"]
    top_rows = [[unit, *(f"{value:,}" for value in top[0][unit][:2])] for _, unit in TOP_UNITS + [(None, OTHER)]]
    top_rows.append(["top without the lanes", f"{top[1]:,}", f"{top[2]:,}"])
    command = "``python3 scripts/unit_size.py``"
    text = list_table(f"Lane by unit, from {command}", ["unit", "cells at LAGS = 24", "registers at LAGS = 24", "cells at LAGS = 32",
                       "registers at LAGS = 32"], lane_rows)
    text += [""] + list_table(f"Top by unit, from {command}", ["unit", "cells", "registers"], top_rows)

    # Standard-cell area without the SRAMs, and with scan as the outline counts it
    area_rows = []
    for _, unit in LANE_UNITS + [(None, OTHER)]:
        at24, at32 = lane24[0][unit], lane32[0][unit]
        values = (at24[3], with_scan(at24[3], at24[1]), at32[3], with_scan(at32[3], at32[1]))
        area_rows.append([unit, *(f"{value:,.0f}" for value in values)])
    area_rows.append(["lane", *(f"{value:,.0f}" for value in (lane24[3], with_scan(lane24[3], lane24[2]),
                                                             lane32[3], with_scan(lane32[3], lane32[2])))])
    text += [""] + list_table(f"Lane standard-cell area by unit in um2, from {command}",
                              ["unit", "area at LAGS = 24", "with scan at LAGS = 24", "area at LAGS = 32",
                               "with scan at LAGS = 32"], area_rows)
    top_area_rows = [[unit, f"{top[0][unit][3]:,.0f}", f"{with_scan(top[0][unit][3], top[0][unit][1]):,.0f}"]
                     for _, unit in TOP_UNITS + [(None, OTHER)]]
    top_area_rows.append(["top without the lanes", f"{top[3]:,.0f}", f"{with_scan(top[3], top[2]):,.0f}"])
    text += [""] + list_table(f"Top standard-cell area by unit in um2, from {command}",
                              ["unit", "area", "with scan"], top_area_rows)
    path = os.path.join(OUT, "unit_size.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    say(f"PASS, tables in {path}")


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


if __name__ == "__main__":
    main()
