#!/usr/bin/env python3
"""Planted faults in built files"""

import argparse
import os
import re
import sys


def say(text):
    print(f"plant: {text}", flush=True)


def read(path):
    with open(path) as file:
        return file.read()


def replace(path, text):
    # Write beside the file and rename over it, so that a linked build file
    # is replaced in the copy and never written through
    temporary = f"{path}.planted"
    with open(temporary, "w") as file:
        file.write(text)
    os.replace(temporary, path)


def def_name(name):
    return re.escape(name.replace("[", "\\[").replace("]", "\\]"))


def tie_scan_enable(arguments):
    text = read(arguments.netlist)
    pattern = re.compile(r"(\s\\?" + re.escape(arguments.instance) + r"(?:\$\S*)?\s+\([^;]*?\.SE\()([^)]*)(\))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no scan flop {arguments.instance} in {arguments.netlist}")
    say(f"{arguments.instance}: SE taken from {match.group(2)} to 1'b0 in {arguments.netlist}")
    replace(arguments.netlist, text[:match.start(2)] + "1'b0" + text[match.end(2):])


def cross_chains(arguments):
    text = read(arguments.netlist)
    pattern = re.compile(r"\s" + re.escape(arguments.instance) + r"\s+\([^;]*?\.scan_in\(\{\s*(\S+),\s*(\S+),", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no scan_in bus on {arguments.instance} in {arguments.netlist}")
    first, second = match.group(1), match.group(2)
    say(f"{arguments.instance}: scan_in nets {first} and {second} swapped in {arguments.netlist}")
    replace(arguments.netlist, text[:match.start(1)] + second + text[match.end(1):match.start(2)] + first
            + text[match.end(2):])


def move_component(arguments):
    text = read(arguments.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(^\s*-\s+" + def_name(arguments.instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s+)"
                         r"(-?\d+)\s+(-?\d+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no placed component {arguments.instance} in {arguments.def_file}")
    x = int(match.group(2)) + round(arguments.dx * units)
    y = int(match.group(3)) + round(arguments.dy * units)
    say(f"{arguments.instance}: moved by {arguments.dx:g}, {arguments.dy:g} um to ({x} {y}) in {arguments.def_file}")
    replace(arguments.def_file, text[:match.start(2)] + f"{x} {y}" + text[match.end(3):])


def swap_threshold(arguments):
    text = read(arguments.def_file)
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        sys.exit(f"plant: no components in {arguments.def_file}")
    body, count = re.subn(r"(^\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(?:R|L)(\s)", r"\1SL\2",
                          section.group(0), flags=re.M)
    say(f"{count} logic cells taken to the SLVT flavour in {arguments.def_file}")
    replace(arguments.def_file, text[:section.start()] + body + text[section.end():])


def slow_net(arguments):
    text = read(arguments.spef)
    mapped = re.search(r"^(\*\d+) " + re.escape(arguments.net) + "$", text, flags=re.M)
    name = mapped.group(1) if mapped else arguments.net
    net = re.search(r"^\*D_NET " + re.escape(name) + r" [^*]*?^\*CONN\n(?:(?!^\*D_NET).)*?^\*RES\n(.*?)^\*END",
                    text, flags=re.S | re.M)
    if not net:
        sys.exit(f"plant: no resistors of net {arguments.net} in {arguments.spef}")
    rows = []
    for row in net.group(1).splitlines():
        fields = row.split()
        fields[-1] = f"{float(fields[-1]) * arguments.factor:g}"
        rows.append(" ".join(fields))
    say(f"{len(rows)} resistors of net {arguments.net} scaled by {arguments.factor:g} in {arguments.spef}")
    replace(arguments.spef, text[:net.start(1)] + "\n".join(rows) + "\n" + text[net.end(1):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)

    command = faults.add_parser("tie-scan-enable", help="tie one scan flop's SE low in a netlist")
    command.add_argument("netlist")
    command.add_argument("instance", help="flop name without its escape and its $_DFF suffix")
    command.set_defaults(run=tie_scan_enable)

    command = faults.add_parser("cross-chains", help="swap the top two scan_in nets of a block instance")
    command.add_argument("netlist")
    command.add_argument("instance")
    command.set_defaults(run=cross_chains)

    command = faults.add_parser("move-component", help="move a placed component of a DEF")
    command.add_argument("def_file")
    command.add_argument("instance")
    command.add_argument("dx", type=float, help="um")
    command.add_argument("dy", type=float, help="um")
    command.set_defaults(run=move_component)

    command = faults.add_parser("swap-threshold", help="take every logic cell of a DEF to SLVT")
    command.add_argument("def_file")
    command.set_defaults(run=swap_threshold)

    command = faults.add_parser("slow-net", help="scale the resistance of one net of a SPEF")
    command.add_argument("spef")
    command.add_argument("net")
    command.add_argument("factor", type=float)
    command.set_defaults(run=slow_net)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
