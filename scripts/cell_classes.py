#!/usr/bin/env python3
"""Cells of each level by the step that added them"""

import argparse
import re
import sys

LEVELS = ["pcm_slice", "pcm_missbuf", "pcm_top"]

# Instance names that the flow's own scripts and the repairs give to the
# cells they add, first match wins
CLASSES = [
    ("port buffers", r"port_buffer"),
    ("scan inverters", r"scan_data_inverter_"),
    ("scan enable tree", r"scan_enable_buffer_"),
    ("clock tree", r"clkbuf_|clkload|clock_root_"),
    ("clock balance", r"clock_balance"),
    ("hold cells", r"hold\d|hold_split|clock_source_split|sensor_enable_delay"),
    ("repeaters", r"load_slew|max_length|max_cap|max_fanout|fanout\d|wire\d|scan_mode_repeater|slew_repeater"),
    ("setup repair", r"rebuffer|remap|split\d|clone|gate_clone"),
]
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|FILLERxp|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)")
HOLD_DELAY = re.compile(r"^HB\dxp67")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    """Instance name without Verilog or DEF escapes"""
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Instances of a flat Verilog netlist as (name, master)"""
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((plain(match.group(2)), match.group(1)))
    if not instances:
        raise ValueError(f"{path} holds no instance")
    return instances


def read_def(path):
    """Components of a DEF as (name, master)"""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no components")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise ValueError(f"{path}: unreadable component {entry.strip()[:60]!r}")
        components.append((plain(match.group(1)), match.group(2)))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def read_connections(path):
    """Masters, output nets and loads of every instance of a flat netlist"""
    with open(path) as file:
        text = file.read()
    masters = {}
    outputs = {}
    loads = {}
    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", text, flags=re.M):
        ports.update(plain(name.strip()) for name in match.group(1).split(","))
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", flags=re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", flags=re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = plain(name)
        masters[name] = master
        for pin, nets in connection.findall(body):
            for net in nets.strip("{}").split(","):
                net = plain(net.strip())
                if not net:
                    continue
                if pin in ("Y", "Q", "QN", "GCLK") or pin.startswith("rd_out"):
                    outputs[name] = net
                else:
                    loads.setdefault(net, []).append((name, pin))
    if not masters:
        raise ValueError(f"{path} holds no instance")
    return masters, outputs, loads, ports


def hold_ends(path):
    """Hold cells by the kind of pin that their chains end on"""
    masters, outputs, loads, ports = read_connections(path)
    hold = re.compile(dict(CLASSES)["hold cells"])
    cells = [name for name in masters if hold.match(name) and name in outputs]
    counts = {}
    for name in cells:
        kinds = set()
        frontier = [name]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            net = outputs[current]
            if net.split("[")[0] in ports or net in ports:
                kinds.add("output ports")
            for load, pin in loads.get(net, []):
                if hold.match(load) and load in outputs:
                    frontier.append(load)
                    continue
                master = masters.get(load, "")
                if re.match(r"fake(ram|regfile)", master):
                    kinds.add("SRAM inputs")
                elif not KIT_CELL.search(master):
                    kinds.add("partition inputs")
                elif pin == "SI":
                    kinds.add("scan inputs")
                elif pin == "D":
                    kinds.add("register data inputs")
                else:
                    kinds.add("other pins")
        kind = " and ".join(sorted(kinds)) if len(kinds) < 3 else "several kinds"
        counts[kind or "no load"] = counts.get(kind or "no load", 0) + 1
    return counts


def classify(instances, synthesized):
    """Counts by class, taps, fill and blocks apart"""
    counts = {"synthesized": 0, **{name: 0 for name, _ in CLASSES}, "tie cells": 0, "unknown": 0,
              "taps": 0, "fill": 0, "blocks": 0, "hold-delay cells": 0}
    unknown = {}
    for name, master in instances:
        if TAP.match(master):
            counts["taps"] += 1
            continue
        if FILL.match(master):
            counts["fill"] += 1
            continue
        if not KIT_CELL.search(master):
            counts["blocks"] += 1
            continue
        if HOLD_DELAY.match(master):
            counts["hold-delay cells"] += 1
        if name in synthesized:
            counts["synthesized"] += 1
            continue
        if TIE.match(master):
            counts["tie cells"] += 1
            continue
        for class_name, pattern in CLASSES:
            if re.match(pattern, name):
                counts[class_name] += 1
                break
        else:
            counts["unknown"] += 1
            prefix = re.sub(r"\d.*$", "", name)
            unknown[prefix] = unknown.get(prefix, 0) + 1
    counts["cells"] = sum(counts[name] for name in ["synthesized", *[c for c, _ in CLASSES], "tie cells", "unknown"])
    return counts, unknown


def level_table(build, level):
    synth_path = f"{build}/{level}/synth/{level}.v"
    placed_path = f"{build}/{level}/layout/detail_place.def"
    final_path = f"{build}/{level}/final/{level}.def"
    print(f"cell classes: {level}: reading {synth_path}", flush=True)
    netlist = read_netlist(synth_path)
    synthesized = {name for name, master in netlist if KIT_CELL.search(master)}
    columns = {}
    for stage, path in (("placed", placed_path), ("final", final_path)):
        print(f"cell classes: {level}: reading {path}", flush=True)
        columns[stage], unknown = classify(read_def(path), synthesized)
        for prefix, count in sorted(unknown.items()):
            print(f"cell classes: {level}: {count} {stage} cells of no known class, named {prefix}*", flush=True)
        removed = len(synthesized) - columns[stage]["synthesized"]
        columns[stage]["synthesized cells removed"] = removed

    rows = ["synthesized", *[name for name, _ in CLASSES], "tie cells", "unknown", "cells",
            "synthesized cells removed", "hold-delay cells", "taps", "fill"]
    width = max(len(row) for row in rows) + 2
    lines = [f"{level}: {len(synthesized)} cells synthesized ({synth_path})",
             f"{'class':<{width}}{'placed':>9}{'final':>9}{'added':>9}"]
    for row in rows:
        placed = columns["placed"][row]
        final = columns["final"][row]
        added = "" if row in ("synthesized", "synthesized cells removed", "taps", "fill") else f"{final - placed:+d}"
        lines.append(f"{row:<{width}}{placed:>9}{final:>9}{added:>9}")

    netlist_path = f"{build}/{level}/final/{level}.v"
    print(f"cell classes: {level}: tracing hold cells in {netlist_path}", flush=True)
    ends = hold_ends(netlist_path)
    if sum(ends.values()) != columns["final"]["hold cells"]:
        raise ValueError(f"{sum(ends.values())} hold cells traced in {netlist_path}, "
                         f"{columns['final']['hold cells']} counted in {final_path}")
    lines.append("final hold cells by the pins their chains end on")
    for kind, count in sorted(ends.items(), key=lambda item: -item[1]):
        lines.append(f"  {kind:<{width + 13}}{count:>9}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder that holds each level's folder")
    parser.add_argument("levels", nargs="*", default=LEVELS)
    arguments = parser.parse_args()
    tables = []
    for level in arguments.levels:
        try:
            tables.append(level_table(arguments.build, level))
        except (OSError, ValueError) as error:
            print(f"FAIL cell classes: {level}: {error}", flush=True)
            return 1
    print("\n\n".join(tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
