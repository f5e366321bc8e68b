#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]

VIEWS = [
    (r"\.gds$", "GDS layout"),
    (r"\.lef$", "LEF abstract"),
    (r"_SS\.lib$", "Liberty timing model, SS, 0.63 V, 100 C"),
    (r"_TT\.lib$", "Liberty timing model, TT, 0.70 V, 25 C"),
    (r"_FF\.lib$", "Liberty timing model, FF, 0.77 V, 0 C"),
    (r"\.v$", "Verilog netlist of the final layout"),
    (r"\.spef$", "SPEF of the routed wires"),
    (r"_func_resolved\.sdc$", "SDC, functional mode, resolved on the final layout"),
    (r"_scan_shift_resolved\.sdc$", "SDC, scan shift, resolved on the final layout"),
    (r"_func\.sdc$", "SDC, functional mode"),
    (r"_scan_shift\.sdc$", "SDC, scan shift"),
    (r"\.sv$", "behavioural model"),
]


def view_of(path):
    for pattern, view in VIEWS:
        if re.search(pattern, path.name):
            return view
    return None


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def clock_to_output(path):
    """Range of the clock-to-output delays of a timing model (ps)."""
    text = path.read_text()
    values = []
    for group in re.finditer(r"timing_type : rising_edge;(.*?)\n      \}", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\(\w+\) \{\s*values\((.*?)\);", group.group(1), re.S):
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?", table.group(1))]
    if not values:
        return None
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--ordered", nargs="*", default=[],
                        help="cells whose clock-to-output must fall from SS to TT to FF")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    root = Path(args.root)
    failures = []

    # Check that every view is there, not empty, and of a known kind
    rows = []
    for name in args.files:
        path = Path(name)
        view = view_of(path)
        if view is None:
            failures.append(f"{name}: no view has this file name")
            continue
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name}: {view} missing or empty")
            continue
        rows.append((path.relative_to(root).as_posix(), view, path.stat().st_size, sha256_of(path)))
        print(f"handoff: {name} ({view})")

    # Compare the corners of each timing model. A fast view that was written
    # with the slow corner loaded keeps the slow clock-to-output.
    for cell in args.ordered:
        ranges = []
        for corner in CORNERS:
            matches = [Path(name) for name in args.files if Path(name).name == f"{cell}_{corner}.lib"]
            if len(matches) != 1 or not matches[0].is_file():
                failures.append(f"{cell}: no single timing model at {corner}")
                break
            found = clock_to_output(matches[0])
            if found is None:
                failures.append(f"{matches[0]}: no clock-to-output arc")
                break
            ranges.append(found)
        else:
            shown = ", ".join(f"{corner} {low:.0f} to {high:.0f}" for corner, (low, high) in zip(CORNERS, ranges))
            print(f"handoff: {cell} clock-to-output (ps): {shown}")
            if not all(slow[0] > fast[0] and slow[1] > fast[1] for slow, fast in zip(ranges, ranges[1:])):
                failures.append(f"{cell}: clock-to-output does not fall from SS to TT to FF")

    if failures:
        for failure in failures:
            print(f"FAIL handoff: {failure}")
        return 1

    # Write the manifest
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    width = max(len(row[0]) for row in rows)
    lines = [
        "Correggio-PCM hand-off views",
        f"commit {commit or 'unknown'}",
        "",
        f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  view",
    ]
    for file, view, size, digest in rows:
        lines.append(f"{file:<{width}}  {size:>11}  {digest}  {view}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
