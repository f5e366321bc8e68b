#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

PARTITIONS = {"pcm_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "pcm_missbuf": ["u_missbuf"]}
LEVELS = ["pcm_top", "pcm_slice", "pcm_missbuf"]
PLANNED_CELLS = 116000
CELL_TOLERANCE = 0.10
PLANNED_SRAMS = 35
SRAM_MASTERS = re.compile(r"^fake(ram|regfile)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
SLVT_LIMIT = 0.35
SRAM_POWER_LIMIT_MW = 3.0
CORE_DROP_LIMIT_PCT = 3.0
SENSOR_DROP_LIMIT_PCT = 2.0
CORE_RAILS = ["VDD", "VSS"]
SENSOR_RAILS = ["VDD_SNS", "VSS_SNS"]
PLAIN_CHANNEL_UM = 12.0
SENSOR_SIZE_UM = 30.0
TREE_CLOCKS = ["clk", "hclk", "clk_sensor"]
TREE_CORNERS = {"SS": (0.500, 0.050), "FF": (0.300, 0.030)}

TARGETS = ["cells", "srams", "slvt", "utilization", "sensor", "sensor-ring", "channels", "sram-power",
           "core-ir", "sensor-ir", "clock-trees"]

results = []
selected = None


def say(text):
    print(f"targets: {text}", flush=True)


def record(name, passed, text):
    target = "utilization" if name.startswith("utilization ") else name
    if selected is not None and target not in selected and name != "layout":
        return
    results.append((name, passed))
    print(f"{'pass' if passed else 'FAIL'} {name}: {text}", flush=True)


class Def:
    """Components and die of a DEF file"""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            text = file.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
        if not (units and die and section):
            raise ValueError(f"{path} has no units, die area or components")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.components = []
        for entry in section.group(2).split(";"):
            if not entry.strip():
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                raise ValueError(f"{path}: unreadable component {entry.strip()[:60]!r}")
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
            orientation = place.group(4) if place else None
            self.components.append((match.group(1).replace("\\", ""), match.group(2), location, orientation))
        if len(self.components) != int(section.group(1)):
            raise ValueError(f"{path}: {len(self.components)} components read, {section.group(1)} declared")


def placed_def(level):
    """The level's final DEF, else its placed DEF"""
    for path in (f"build/{level}/final/{level}.def", f"build/{level}/layout/detail_place.def"):
        if os.path.isfile(path):
            return path
    return None


def lef_size(path, macro):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, flags=re.S)
    if not match:
        raise ValueError(f"{path} gives no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def floorplan_check(level, stage, def_path, checker):
    """Lines of the floorplan check on a DEF"""
    environment = dict(os.environ, LEVEL=level, CHECK_STAGE=stage,
                       START_DEF=def_path if stage == "start" else "", CHECK_DEF=def_path if stage == "placed" else "")
    command = checker.split() + ["-no_splash", "-exit", "scripts/check_floorplan.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    lines = [line for line in result.stdout.splitlines() if re.match(r"(pass|FAIL|note|check:) ", line)]
    if not any(line.startswith("check: ") for line in lines):
        return None, f"the floorplan check on {def_path} stopped: {(result.stdout + result.stderr).strip()[-200:]}"
    return lines, None


def check_cells(layouts, missing):
    copies = {"pcm_top": 1, **{level: len(names) for level, names in PARTITIONS.items()}}
    cells = {}
    srams = {}
    slvt = {}
    for level, layout in layouts.items():
        logic = [master for _, master, _, _ in layout.components
                 if not PHYSICAL_ONLY.match(master) and master.endswith(("_R", "_L", "_SL"))]
        cells[level] = len(logic)
        slvt[level] = sum(1 for master in logic if master.endswith("_SL"))
        srams[level] = sum(1 for _, master, _, _ in layout.components if SRAM_MASTERS.match(master))
        say(f"{level}: {cells[level]} placed cells, {srams[level]} SRAMs, {slvt[level]} SLVT cells "
            f"({100.0 * slvt[level] / max(cells[level], 1):.1f}%), {copies[level]} in the hierarchy, from {layout.path}")
    if missing:
        for name in ("cells", "srams", "slvt"):
            record(name, False, f"needs the placed DEF of every level, missing {', '.join(missing)}")
        return
    total = sum(cells[level] * copies[level] for level in LEVELS)
    low, high = PLANNED_CELLS * (1 - CELL_TOLERANCE), PLANNED_CELLS * (1 + CELL_TOLERANCE)
    record("cells", low <= total <= high,
           f"{total} placed cells in all levels, planned about {PLANNED_CELLS} (within {100 * CELL_TOLERANCE:.0f}%: "
           f"{low:.0f} to {high:.0f})")
    sram_total = sum(srams[level] * copies[level] for level in LEVELS)
    record("srams", sram_total == PLANNED_SRAMS, f"{sram_total} SRAM macros in the hierarchy, planned {PLANNED_SRAMS}")
    slvt_total = sum(slvt[level] * copies[level] for level in LEVELS)
    share = slvt_total / total
    record("slvt", share <= SLVT_LIMIT, f"{100 * share:.1f}% of the placed cells are SLVT ({slvt_total} of {total}), "
           f"at most {100 * SLVT_LIMIT:.0f}%")


def check_floorplan_targets(layouts, checker):
    # Utilization of each partition at the start of placement
    for level in PARTITIONS:
        start = f"build/{level}/layout/power.def"
        if not os.path.isfile(start):
            record(f"utilization {level}", False, f"missing {start}")
            continue
        say(f"floorplan check of {level} at the start of placement")
        lines, error = floorplan_check(level, "start", start, checker)
        found = [line for line in lines or [] if re.match(r"(pass|FAIL) utilization", line)]
        if error or len(found) != 1:
            record(f"utilization {level}", False, error or f"the floorplan check printed {len(found)} utilization lines")
            continue
        record(f"utilization {level}", found[0].startswith("pass"), found[0].split(" ", 1)[1])

    # Sensor, its ring and the channels, from the placed top
    top = layouts.get("pcm_top")
    if top is None:
        for name in ("sensor", "sensor ring", "channels"):
            record(name, False, "missing the placed DEF of pcm_top (build/pcm_top/layout/detail_place.def)")
        return
    say("floorplan check of the placed top")
    lines, error = floorplan_check("pcm_top", "placed", top.path, checker)
    if error:
        for name in ("sensor", "sensor ring", "channels"):
            record(name, False, error)
        return
    sensor = [component for component in top.components if component[0] == "u_sensor"]
    size = lef_size("views/sensor/pcm_thermal_sensor.lef", "pcm_thermal_sensor")
    position_faults = [line for line in lines if re.match(r"FAIL macros: (sensor centre|u_sensor)", line)]
    placed_ok = sensor and not position_faults and any(line.startswith("pass macros:") for line in lines)
    size_ok = all(abs(side - SENSOR_SIZE_UM) < 1e-3 for side in size)
    record("sensor", bool(placed_ok and size_ok),
           f"{size[0]:g} x {size[1]:g} um, " + ("; ".join(position_faults) if position_faults else
                                                 "centred a third of the width from the east edge at mid-height"
                                                 if placed_ok else "not placed as planned"))
    ring = [line for line in lines if line.startswith(("pass keep-out", "FAIL keep-out"))]
    record("sensor ring", bool(ring) and all(line.startswith("pass") for line in ring),
           "; ".join(line.split(" ", 1)[1] for line in ring) or "the floorplan check printed no keep-out line")
    check_channels(top, [line for line in lines if line.startswith("FAIL macros: the channel")])


def check_channels(top, slice_faults):
    """Gaps between facing partitions that hold no cell, beyond the slice pairs of the floorplan check"""
    boxes = {}
    for name, master, location, orientation in top.components:
        if master in PARTITIONS:
            width, height = lef_size(f"build/{master}/final/{master}.lef", master)
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (location[0], location[1], location[0] + width, location[1] + height)
    cells = [location for _, master, location, _ in top.components
             if location and not PHYSICAL_ONLY.match(master) and master.endswith(("_R", "_L", "_SL"))]
    checked_elsewhere = {("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")}
    faults = list(slice_faults)
    widest = 0.0
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second or (first, second) in checked_elsewhere:
                continue
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if overlap <= 0:
                    continue
                if b[axis] >= a[axis + 2]:
                    low, high = a[axis + 2], b[axis]
                elif a[axis] >= b[axis + 2]:
                    low, high = b[axis + 2], a[axis]
                else:
                    continue
                gap = high - low
                channel = [0.0] * 4
                channel[axis], channel[axis + 2] = low, high
                channel[other], channel[other + 2] = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                between = [name for name, box in boxes.items() if name not in (first, second) and
                           box[0] < channel[2] and box[2] > channel[0] and box[1] < channel[3] and box[3] > channel[1]]
                if between:
                    continue
                inside = sum(1 for x, y in cells if channel[0] <= x < channel[2] and channel[1] <= y < channel[3])
                if inside == 0:
                    widest = max(widest, gap)
                    if gap > PLAIN_CHANNEL_UM:
                        faults.append(f"{gap:.1f} um between {first} and {second}")
    record("channels", not faults and len(boxes) == 5,
           f"{len(boxes)} partitions placed, " + ("; ".join(faults) if faults else
                                                 f"widest plain channel {widest:.1f} um, at most {PLAIN_CHANNEL_UM:g}"))


def signoff_report(signoff_dir, level):
    path = os.path.join(signoff_dir, f"full-{level}", "report.json")
    if not os.path.isfile(path):
        return None, f"missing {path}"
    with open(path) as file:
        return json.load(file), None


def check_sram_power(signoff_dir):
    worst = None
    faults = []
    for level in LEVELS:
        path = os.path.join(signoff_dir, f"full-{level}", "power", "instances.tsv")
        if not os.path.isfile(path):
            faults.append(f"missing {path}")
            continue
        with open(path) as file:
            rows = list(csv.reader(file, delimiter="\t"))
        header = [column.lower() for column in rows[0]] if rows else []
        columns = {key: next((index for index, column in enumerate(header) if key in column), None)
                   for key in ("instance", "cell", "total")}
        if None in columns.values():
            faults.append(f"{path}: no instance, cell and total columns in {rows[0] if rows else 'an empty file'}")
            continue
        unit = header[columns["total"]]
        if re.search(r"\(w\)|(^|[^a-z])w$", unit):
            scale = 1e3
        elif re.search(r"\(mw\)|(^|[^a-z])mw$", unit):
            scale = 1.0
        else:
            faults.append(f"{path}: no unit in the column {rows[0][columns['total']]}")
            continue
        for row in rows[1:]:
            if len(row) != len(header):
                faults.append(f"{path}: unreadable row {row[:3]}")
                break
            if SRAM_MASTERS.match(row[columns["cell"]]):
                power = float(row[columns["total"]]) * scale
                say(f"{level} {row[columns['instance']]}: {power:.3f} mW")
                if worst is None or power > worst[0]:
                    worst = (power, f"{level} {row[columns['instance']]}")
                if power >= SRAM_POWER_LIMIT_MW:
                    faults.append(f"{level} {row[columns['instance']]} {power:.3f} mW")
    if worst is None and not faults:
        faults.append("no SRAM in the power reports")
    text = "; ".join(faults) if faults else f"worst {worst[0]:.3f} mW ({worst[1]}), below {SRAM_POWER_LIMIT_MW:g} mW"
    record("sram power", not faults, text + " (typical-only SRAM views, an estimate)")


def net_drops(report, level):
    """Static drop of each supply net in percent, from a level's ir check"""
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "n/a") or not check.get("items"):
        raise ValueError(f"the sign-off report of {level} has no ir result")
    drops = {}
    for item in check["items"]:
        # Items under pending/ say how the pending list stands, not a drop
        if item.get("name", "").startswith("pending/"):
            continue
        match = re.search(r"([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"unreadable ir item of {level}: {item.get('name')}: {item.get('text')}")
        drops[item["name"].split("/")[-1]] = float(match.group(1))
    return drops


def check_ir(signoff_dir):
    drops = {}
    faults = []
    for level in ("pcm_top", *PARTITIONS):
        report, error = signoff_report(signoff_dir, level)
        if error:
            faults.append(error)
            continue
        try:
            drops[level] = net_drops(report, level)
        except ValueError as error:
            faults.append(str(error))
    if faults:
        record("core ir", False, "; ".join(faults))
        record("sensor ir", False, "; ".join(faults))
        return
    core = []
    for rail in CORE_RAILS:
        for partition in PARTITIONS:
            if rail not in drops["pcm_top"] or rail not in drops[partition]:
                faults.append(f"no drop of {rail} in pcm_top and {partition}")
                continue
            total = drops["pcm_top"][rail] + drops[partition][rail]
            core.append(f"{rail} {drops['pcm_top'][rail]:.2f}% + {partition} {drops[partition][rail]:.2f}% = {total:.2f}%")
            if total > CORE_DROP_LIMIT_PCT:
                faults.append(f"{rail} through {partition} drops {total:.2f}%")
    record("core ir", not faults, "; ".join(faults or core) + f", at most {CORE_DROP_LIMIT_PCT:g}%")
    sensor = [(rail, drops["pcm_top"].get(rail)) for rail in SENSOR_RAILS]
    text = ", ".join(f"{rail} {'missing' if drop is None else f'{drop:.2f}%'}" for rail, drop in sensor)
    record("sensor ir", all(drop is not None and drop <= SENSOR_DROP_LIMIT_PCT for _, drop in sensor),
           f"{text}, at most {SENSOR_DROP_LIMIT_PCT:g}%")


def check_clock_trees(tree_dir):
    """Insertion delay and skew of each clock at the flops, from flat timing"""
    faults = []
    figures = []
    for corner, (insertion_limit, skew_limit) in TREE_CORNERS.items():
        path = os.path.join(tree_dir, f"tree_func_{corner}.txt")
        if not os.path.isfile(path):
            faults.append(f"missing {path} (run make check-pcm_top-flat-timing)")
            continue
        rows = {}
        with open(path) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 7:
                    faults.append(f"{path}: unreadable line {line.strip()!r}")
                    continue
                clock, group, kind, count = fields[0], fields[1], fields[2], int(fields[3])
                low, high, mean = (float(value) for value in fields[4:])
                rows.setdefault(clock, []).append((group, kind, count, low, high, mean))
        for clock in TREE_CLOCKS:
            flops = [row for row in rows.get(clock, []) if row[1] == "flop"]
            if not flops:
                faults.append(f"{clock} at {corner}: no flops in {path}")
                continue
            latest = max(row[4] for row in flops)
            skews = {row[0]: row[4] - row[3] for row in flops}
            worst_group = max(skews, key=skews.get)
            figures.append(f"{clock} {corner} insertion {latest * 1e3:.0f} ps, "
                           f"skew {skews[worst_group] * 1e3:.0f} ps ({worst_group})")
            for group, kind, count, low, high, mean in rows[clock]:
                say(f"{clock} {corner} {group} {kind}: {count} pins, insertion {low * 1e3:.1f} to "
                    f"{high * 1e3:.1f} ps, mean {mean * 1e3:.1f} ps")
            if latest > insertion_limit:
                faults.append(f"{clock} at {corner} reaches a flop after {latest * 1e3:.0f} ps, "
                              f"over {insertion_limit * 1e3:.0f} ps")
            for group, skew in skews.items():
                if skew > skew_limit:
                    faults.append(f"{clock} at {corner} spreads {skew * 1e3:.0f} ps over the flops of {group}, "
                                  f"over {skew_limit * 1e3:.0f} ps")
    record("clock trees", not faults, "; ".join(faults or figures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", default="build/signoff", help="folder of the sign-off runs, one per level")
    parser.add_argument("--checker", default="openroad -threads 2", help="OpenROAD command for the floorplan check")
    parser.add_argument("--tree-dir", default="build/checks/flat_timing", help="folder of the flat timing's clock figures")
    parser.add_argument("--target", action="append", choices=TARGETS,
                        help="judge only this target (repeatable; default every target)")
    arguments = parser.parse_args()
    global selected
    wanted = set(arguments.target or TARGETS)
    if arguments.target:
        selected = {target.replace("-", " ") for target in wanted}
        say(f"judging only {', '.join(sorted(wanted))}")

    # Read the placed layout of every level
    layouts = {}
    missing = []
    for level in LEVELS if wanted & {"cells", "srams", "slvt", "sensor", "sensor-ring", "channels"} else []:
        path = placed_def(level)
        if path is None:
            missing.append(f"build/{level}/layout/detail_place.def")
            continue
        say(f"reading {path}")
        try:
            layouts[level] = Def(path)
        except (OSError, ValueError) as error:
            record("layout", False, str(error))
            missing.append(path)

    if wanted & {"cells", "srams", "slvt"}:
        check_cells(layouts, missing)
    if wanted & {"utilization", "sensor", "sensor-ring", "channels"}:
        check_floorplan_targets(layouts, arguments.checker)
    if "sram-power" in wanted:
        check_sram_power(arguments.signoff_dir)
    if wanted & {"core-ir", "sensor-ir"}:
        check_ir(arguments.signoff_dir)
    if "clock-trees" in wanted:
        check_clock_trees(arguments.tree_dir)

    failed = [name for name, passed in results if not passed]
    judged = ", ".join(name for name, _ in results)
    if not results:
        print("FAIL targets: nothing judged")
        sys.exit(1)
    if failed:
        print(f"FAIL targets: {len(failed)} of {len(results)} not met or not measured ({', '.join(failed)})")
        sys.exit(1)
    if selected is not None:
        print(f"PASS targets: all {len(results)} judged met ({judged}); the other targets not judged")
        return
    print(f"PASS targets: all {len(results)} met")


if __name__ == "__main__":
    main()
