#!/usr/bin/env python3
"""Scan shift simulation of a level's stitched netlist"""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import NetlistError, read_cell_pins, read_netlist

PARTITIONS = {"pcm_top": ["pcm_slice", "pcm_missbuf"]}
CLOCK_PORTS = ["clk", "hclk"]
TEST_ENABLES = ["scan_en", "scan_mode"]
MACRO_MODELS = ["models/fakeram_256x64.v", "models/fakeram_256x128.v", "models/fakeram7_256x34.v",
                "models/fakeregfile_64x64.v", "rtl/pcm_thermal_sensor.sv"]
SHIFT_PERIOD_NS = 10
CHAIN_LIMIT = 800
CHAIN_BALANCE = 0.10
PACKAGE = "rtl/pcm_pkg.sv"
TAIL_CYCLES = 96
MATCH_WINDOW = 64


class ChainError(Exception):
    pass


def say(text):
    print(f"scan shift: {text}", flush=True)


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} scan shift {text}", flush=True)
    sys.exit(0 if passed else 1)


def bit_index(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


class Level:
    """One module with its nets joined through its assigns"""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    direction, pin_bit = self.pin_direction(instance, pin, position, len(bits))
                    net = self.find(bit)
                    target = self.drivers if direction == "output" else self.loads
                    target.setdefault(net, []).append((instance, pin_bit))
        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_direction(self, instance, pin, position, width):
        if instance.master in self.modules:
            block = self.modules[instance.master]
            if pin not in block.directions:
                raise NetlistError(f"{instance.name}: {instance.master} has no port {pin}")
            return block.directions[pin], block.bits(pin)[position]
        pins = self.cells.get(instance.master)
        if pins is None:
            raise NetlistError(f"no model for cell {instance.master} ({instance.name})")
        if pin not in pins:
            raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
        return pins[pin], pin if width == 1 else f"{pin}[{width - 1 - position}]"

    def output_net(self, instance, pin_bit):
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                if self.pin_direction(instance, pin, position, len(bits))[1] == pin_bit:
                    return self.find(bit)
        raise ChainError(f"{instance.name} has no connection on {pin_bit}")

    def targets(self, net, inversions=0, depth=0):
        """Chain elements that a net reaches through buffers and inverters"""
        if depth > 64:
            raise ChainError(f"buffer path from {net} does not end")
        found = []
        for instance, pin_bit in self.loads.get(net, []):
            master = instance.master
            if master.startswith("SDF") and pin_bit == "SI":
                found.append(("flop", instance, pin_bit, inversions))
            elif master in self.modules and pin_bit.startswith("scan_in"):
                found.append(("block", instance, pin_bit, inversions))
            elif re.match(r"(BUF|HB)", master) and pin_bit == "A":
                found += self.targets(self.output_net(instance, "Y"), inversions, depth + 1)
            elif master.startswith("INV") and pin_bit == "A":
                found += self.targets(self.output_net(instance, "Y"), inversions + 1, depth + 1)
        for port in self.output_ports.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", None, port, inversions))
        return found

    def walk(self, start_bit, levels):
        """Flops, inversions and the scan_out port bit of the chain that starts on a port bit"""
        flops = 0
        inversions = 0
        net = self.find(start_bit)
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain from {start_bit} loops at {net}")
            seen.add(net)
            targets = self.targets(net)
            if len(targets) != 1:
                names = ", ".join(f"{kind} {instance.name if instance else pin}" for kind, instance, pin, _ in targets)
                raise ChainError(f"chain from {start_bit} reaches {len(targets)} scan elements after {flops} "
                                 f"flops at net {net}{': ' + names if names else ''}")
            kind, instance, pin_bit, extra = targets[0]
            inversions += extra
            if kind == "port":
                return flops, inversions, pin_bit
            if kind == "flop":
                flops += 1
                inversions += 1
                net = self.output_net(instance, "QN")
                continue
            inner = levels[instance.master]
            inner_flops, inner_inversions, exit_bit = inner.walk(pin_bit, levels)
            flops += inner_flops
            inversions += inner_inversions
            net = self.output_net(instance, exit_bit)


def read_package(path):
    """Integer parameters of the package, each computed from those above it"""
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([\w\s+*()-]+);", line)
            if not match:
                continue
            expression = re.sub(r"[A-Za-z_]\w*", lambda name: str(values[name.group(0)]), match.group(2))
            values[match.group(1)] = int(eval(expression, {"__builtins__": {}}))
    return values


def clk_chain_count(level, package):
    """Chains on clk at the start of a level's ports, and the level's chains in all"""
    if level == "pcm_slice":
        return package["SLICE_SCAN_CHAINS"], package["SLICE_SCAN_CHAINS"]
    if level == "pcm_missbuf":
        return package["MISSBUF_SCAN_CHAINS"], package["MISSBUF_SCAN_CHAINS"]
    partitions = package["SLICES"] * package["SLICE_SCAN_CHAINS"] + package["MISSBUF_SCAN_CHAINS"]
    return partitions + package["TOP_CLK_SCAN_CHAINS"], package["SCAN_CHAINS"]


def read_cells():
    """Pin directions of the kit's cells at every threshold, and of the macro models"""
    cells = {}
    for path in sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"))):
        cells.update(read_cell_pins(path))
    for name in list(cells):
        if name.endswith("_ASAP7_75t_R"):
            for flavor in ("L", "SL"):
                cells[name[:-1] + flavor] = cells[name]
    for path in MACRO_MODELS:
        cells.update(read_cell_pins(path))
    return cells


def write_threshold_cells(path, masters, cells):
    """Give each low-threshold cell the function of its regular-threshold twin"""
    with open(path, "w") as file:
        file.write("// Low-threshold cells as their regular-threshold twins, written by scripts/scan_shift.py\n")
        for master in sorted(masters):
            if not re.search(r"_ASAP7_75t_S?L$", master) or master not in cells:
                continue
            twin = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", master)
            pins = cells[master]
            file.write(f"module {master} ({', '.join(pins)});\n")
            for pin, direction in pins.items():
                file.write(f"  {direction} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            file.write(f"  {twin} twin ({connections});\n")
            file.write("endmodule\n")
        for master in sorted(masters):
            if master not in cells:
                file.write(f"module {master};\nendmodule\n")


def write_bench(path, module, cycles):
    width = len(module.bits("scan_in"))
    lines = ["// Scan shift bench, written by scripts/scan_shift.py", "`timescale 1ns / 1ps",
             "module scan_shift_tb;"]
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  reg [{width - 1}:0] scan_in = {width}'b0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    connections = []
    for port in module.port_order:
        direction = module.directions[port]
        declared = module.ranges.get(port)
        size = f"[{declared[0]}:{declared[1]}] " if declared else ""
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            value = "clock" if port in CLOCK_PORTS else ("1'b1" if port in TEST_ENABLES else "'0")
            connections.append(f".{port}({value})")
        else:
            lines.append(f"  wire {size}unused_{port};")
            connections.append(f".{port}(unused_{port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    half = SHIFT_PERIOD_NS / 2
    lines += [
        f"  always #{half} clock = ~clock;",
        "  integer cycle;",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        '      $display("shift %0d %b", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", help="netlist of the level (default: its final layout's)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a partition of the level")
    parser.add_argument("--out", help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compiling and for simulating")
    arguments = parser.parse_args()
    level = arguments.level
    out = arguments.out or f"build/checks/scan_shift/{level}"
    netlists = {level: arguments.netlist or f"build/{level}/final/{level}.v"}
    for block in PARTITIONS.get(level, []):
        netlists[block] = f"build/{block}/final/{block}.v"
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        netlists[name] = path
    for name, path in netlists.items():
        if not os.path.isfile(path):
            verdict(False, f"{level}: the netlist of {name} is missing ({path})")
    if "FLOW_HOME" not in os.environ:
        verdict(False, f"{level}: FLOW_HOME is not set, so the kit's cell models cannot be found")

    # Read the netlists and the cells' pins
    modules = {}
    try:
        for name, path in netlists.items():
            say(f"reading {path}")
            read = read_netlist(path)
            if name not in read:
                verdict(False, f"{level}: {path} holds no module {name}")
            modules.update(read)
        cells = read_cells()
        levels = {name: Level(modules[name], modules, cells) for name in netlists}
    except (NetlistError, OSError) as error:
        verdict(False, f"{level}: {error}")
    top = modules[level]
    if "scan_in" not in top.directions or "scan_out" not in top.directions:
        verdict(False, f"{level}: the netlist has no scan_in or scan_out port")

    # Trace each chain from its scan_in bit to its scan_out bit
    chains = []
    failures = []
    width = len(top.bits("scan_in"))
    for index in range(width):
        try:
            flops, inversions, exit_bit = levels[level].walk(f"scan_in[{index}]", levels)
        except (ChainError, NetlistError) as error:
            failures.append(f"chain {index}: {error}")
            continue
        if exit_bit != f"scan_out[{index}]":
            failures.append(f"chain {index} ends on {exit_bit}")
            continue
        if flops == 0:
            failures.append(f"chain {index} holds no flop")
            continue
        chains.append((index, flops, inversions % 2))
    lengths = [flops for _, flops, _ in chains]
    if lengths:
        say(f"{len(chains)} chains traced in the netlist, {min(lengths)} to {max(lengths)} flops")
    for failure in failures:
        say(failure)
    if failures:
        verdict(False, f"{level}: {len(failures)} of {width} chains cannot be traced")

    # Hold the clk chains of every level within the length limit and within
    # the balance of one another
    try:
        package = read_package(PACKAGE)
        clk_chains, planned = clk_chain_count(level, package)
    except (OSError, KeyError, SyntaxError, ValueError) as error:
        verdict(False, f"{level}: the chain plan cannot be read from {PACKAGE}: {error!r}")
    if width != planned:
        verdict(False, f"{level}: {width} scan ports, the package plans {planned} chains")
    clk_lengths = [flops for index, flops, _ in chains if index < clk_chains]
    longest = max(clk_lengths)
    shortest = min(clk_lengths)
    say(f"{len(clk_lengths)} clk chains of {shortest} to {longest} flops, "
        f"{100.0 * (longest - shortest) / longest:.1f}% apart")
    if longest > CHAIN_LIMIT:
        verdict(False, f"{level}: a clk chain holds {longest} flops, over {CHAIN_LIMIT}")
    if longest - shortest > CHAIN_BALANCE * longest:
        verdict(False, f"{level}: clk chains of {shortest} to {longest} flops differ by more than "
                f"{100 * CHAIN_BALANCE:.0f}%")

    # Write the bench, the pattern and the low-threshold cells
    os.makedirs(out, exist_ok=True)
    cycles = max(lengths) + TAIL_CYCLES
    generator = random.Random(width * 7919 + cycles)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(out, "pattern.txt"), "w") as file:
        for row in pattern:
            file.write("".join(str(bit) for bit in reversed(row)) + "\n")
    masters = {instance.master for module in modules.values() for instance in module.instances
               if instance.master not in modules}
    write_threshold_cells(os.path.join(out, "threshold_cells.v"), masters, cells)
    write_bench(os.path.join(out, "scan_shift_tb.v"), top, cycles)

    # Compile and shift
    kit_models = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"],
                                               "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    sources = [os.path.abspath(path) for path in list(netlists.values()) + MACRO_MODELS]
    command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v",
               "threshold_cells.v"] + sources
    for path in kit_models:
        command += ["-l", path]
    say(f"compiling {len(masters)} cell and macro types with Icarus")
    steps = [("compile", command), ("simulate", ["vvp", "-n", "scan_shift.vvp"])]
    results = {}
    for step, step_command in steps:
        try:
            result = subprocess.run(step_command, cwd=out, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            verdict(False, f"{level}: {step} timed out after {arguments.timeout} s")
        except OSError as error:
            verdict(False, f"{level}: {step} cannot start: {error}")
        with open(os.path.join(out, f"{step}.log"), "w") as file:
            file.write(result.stdout + result.stderr)
        if result.returncode != 0:
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            verdict(False, f"{level}: {step} failed with exit {result.returncode}: {' | '.join(tail)}")
        results[step] = result.stdout
        if step == "compile":
            say(f"shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns with scan_en and scan_mode high")

    # Read scan_out in every cycle
    seen = {}
    for line in results["simulate"].splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xzXZ]+)", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2).lower()[::-1]
    if "shift done" not in results["simulate"] or len(seen) != cycles:
        verdict(False, f"{level}: the simulation gave {len(seen)} of {cycles} cycles")

    # Find for each chain the delay and polarity at which scan_out repeats scan_in
    failures = []
    for index, flops, parity in chains:
        matches = []
        for delay in range(1, cycles - MATCH_WINDOW + 1):
            for polarity in (0, 1):
                if all(seen[cycle][index] == str(pattern[cycle - delay][index] ^ polarity)
                       for cycle in range(delay, cycles)):
                    matches.append((delay, polarity))
        polarity_text = "inverted" if parity else "true"
        if matches == [(flops, parity)]:
            say(f"chain {index}: {flops} flops, pattern {polarity_text} at scan_out[{index}] after {flops} cycles")
        else:
            found = ", ".join(f"{delay} cycles {'inverted' if polarity else 'true'}" for delay, polarity in matches)
            failures.append(index)
            say(f"chain {index}: {flops} flops, expected the pattern {polarity_text} after {flops} cycles, "
                f"seen {found or 'no match'}")
    if failures:
        verdict(False, f"{level}: {len(failures)} of {len(chains)} chains do not shift, such as chain {failures[0]}")
    verdict(True, f"{level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
            f"({sum(lengths)} in all) shift their pattern in exactly their length")


if __name__ == "__main__":
    main()
