#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and compare it at scan_out."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import parse_liberty, ports_of, write_models  # noqa: E402

CHAINS = 8
SPARE = re.compile(r"spare\d+_")
TOP = "channel_tracker"
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib",
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.assigns = {}
        self.ports = set()
        self.read(path)

    @staticmethod
    def name(tokens):
        return "".join(token.lstrip("\\") for token in tokens)

    def read(self, path):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;]", text)
        if modules != [TOP]:
            raise ValueError(f"{path}: expected the flat module {TOP}, found {modules[:5]}")
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                names = tokens[6:] if tokens[1] == "[" else tokens[1:]
                self.ports |= {name.lstrip("\\") for name in names if name != ","}
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "assign":
                equals = tokens.index("=")
                self.assigns[self.name(tokens[1:equals])] = self.name(tokens[equals + 1:])
            else:
                self.read_instance(path, tokens)

    def read_instance(self, path, tokens):
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"{path}: unparsed statement '{' '.join(tokens[:8])}'")
        cell = tokens[0].lstrip("\\")
        instance = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"{path}: unparsed connection of {instance}")
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = self.name(tokens[position + 3:end - 1])
            position = end
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        if tokens[position:] != [")"]:
            raise ValueError(f"{path}: unparsed connections of {instance}")
        self.instances[instance] = (cell, pins)


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            library = parse_liberty(path)
            for cell in library.find("cell"):
                self.cells.setdefault(cell.name(), (library, cell))

    def directions(self, name):
        library, cell = self.cells[name]
        return {port: direction for port, direction, _ in ports_of(library, cell)}

    def role(self, name):
        """buffer, inverter or scan flop, with the pins that the trace follows."""
        library, cell = self.cells[name]
        outputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output"]
        inputs = [pin for pin in cell.find("pin") if pin.attributes.get("direction") == "input"]
        if len(outputs) == 1 and len(inputs) == 1:
            function = re.sub(r"[\s()]", "", outputs[0].attributes.get("function", ""))
            if function == inputs[0].name():
                return "buffer", inputs[0].name(), outputs[0].name()
            if function in (f"!{inputs[0].name()}", f"{inputs[0].name()}'"):
                return "inverter", inputs[0].name(), outputs[0].name()
        for test in cell.find("test_cell"):
            kinds = {pin.attributes.get("signal_type"): pin.name() for pin in test.find("pin")}
            if "test_scan_in" in kinds and "test_scan_out" in kinds:
                return "flop", kinds["test_scan_in"], kinds["test_scan_out"]
        return None, None, None


def trace(netlist, library):
    drivers = {}
    flops = set()
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in library.cells:
            raise ValueError(f"{instance} is {cell}, which has no Liberty view")
        directions = library.directions(cell)
        for pin, net in pins.items():
            if pin not in directions:
                raise ValueError(f"{instance} ({cell}) has no pin {pin}")
            if directions[pin] == "output" and net:
                drivers[net] = (instance, pin)
        if library.role(cell)[0] == "flop":
            flops.add(instance)

    chains = []
    problems = []
    chained = set()
    for index in range(CHAINS):
        net = netlist.assigns.get(f"scan_out[{index}]", f"scan_out[{index}]")
        members = []
        inverted = False
        visited = set()
        while True:
            if net in visited:
                problems.append(f"chain {index} loops at {net}")
                break
            visited.add(net)
            if net == f"scan_in[{index}]":
                break
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net.split("[")[0] in netlist.ports:
                problems.append(f"chain {index} starts at {net}, not scan_in[{index}]")
                break
            if re.fullmatch(r"\d+'[bB][01]+", net):
                problems.append(f"chain {index} starts at the constant {net}")
                break
            if net not in drivers:
                problems.append(f"chain {index} starts at the undriven net {net}")
                break
            instance, pin = drivers[net]
            cell, pins = netlist.instances[instance]
            role, input_pin, output_pin = library.role(cell)
            if role in ("buffer", "inverter") and pin == output_pin:
                inverted ^= role == "inverter"
                net = pins.get(input_pin, "")
            elif role == "flop" and pin == output_pin:
                if instance in chained:
                    problems.append(f"chain {index} joins another chain at {instance}")
                    break
                members.append(instance)
                chained.add(instance)
                net = pins.get(input_pin, "")
            else:
                problems.append(f"chain {index} starts at {instance} ({cell})")
                break
        chains.append((list(reversed(members)), inverted))
    # spare flops for metal-only changes are on no chain, with their inputs tied
    loose = sorted(name for name in flops - chained if not SPARE.match(name))
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    return chains, problems


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            print(f"scan_shift: FAIL, {command[0]} timed out after {timeout} s (log {log})")
            return False
        except FileNotFoundError:
            print(f"scan_shift: FAIL, {command[0]} is not installed")
            return False
    if result.returncode != 0:
        print(f"scan_shift: FAIL, {Path(command[0]).name} exited with {result.returncode} (log {log})")
        print("".join(Path(log).read_text(errors="replace").splitlines(keepends=True)[-15:]), end="")
        return False
    print(f"{Path(command[0]).name}: {time.time() - start:.0f} s")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--build", type=Path, default=Path("build/checks/scan_shift"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()
    if not args.netlist.is_file():
        print(f"scan_shift: FAIL, {args.netlist} is missing")
        return 1
    for path in LIBERTY:
        if not path.is_file():
            print(f"scan_shift: FAIL, {path} is missing")
            return 1
    args.build.mkdir(parents=True, exist_ok=True)

    # chains from the netlist
    netlist = Netlist(args.netlist)
    library = Library(LIBERTY)
    chains, problems = trace(netlist, library)
    print(f"{args.netlist}: {len(netlist.instances)} instances")
    for index, (members, inverted) in enumerate(chains):
        if members:
            print(f"chain {index}: {len(members)} flops, {members[0]} to {members[-1]}{', inverted' if inverted else ''}")
    for problem in problems:
        print(f"     {problem}")
    traced = len(problems)

    # cell models
    used = {cell for cell, _ in netlist.instances.values()}
    stubs = sorted(cell for cell in used if cell.startswith("RM_IHPSG13_"))
    models = args.build / "cell_models.v"
    write_models([str(path) for path in LIBERTY], sorted(used - set(stubs)), stubs, models)

    # simulation
    binary = args.build / "obj" / "scan_shift_tb"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "--top-module", "scan_shift_tb", "-j", str(args.threads),
               "--Mdir", str(args.build / "obj"), "-o", "scan_shift_tb",
               str(BENCH), str(models), str(args.netlist.resolve())]
    if not run(command, args.build / "verilator.log", args.timeout):
        return 1
    print(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip())
    plusargs = []
    for index, (members, inverted) in enumerate(chains):
        plusargs.append(f"+length{index}={max(len(members), 1)}")
        if inverted:
            plusargs.append(f"+invert{index}")
    if not run([str(binary)] + plusargs, args.build / "simulation.log", args.timeout):
        return 1

    # results
    log = (args.build / "simulation.log").read_text(errors="replace")
    results = re.findall(r"^chain (\d+): (\d+) flops on\s*(\w+), (\d+) of (\d+) bits match$", log, re.M)
    for line in re.findall(r"^chain \d+: cycle .*$", log, re.M):
        print(line)
    if "scan_shift_tb: done" not in log or len(results) != CHAINS:
        print(f"scan_shift: FAIL, the simulation did not finish (log {args.build / 'simulation.log'})")
        return 1
    for index, length, clock, matched, compared in results:
        print(f"chain {index}: {length} flops on {clock}, {matched} of {compared} bits match")
        if matched != compared or int(compared) == 0:
            problems.append(f"chain {index} lost {int(compared) - int(matched)} of {compared} bits")
    total = sum(len(members) for members, _ in chains)
    print(f"scan flops on chains: {total}")
    if problems:
        for problem in problems[traced:]:
            print(f"     {problem}")
        print(f"scan_shift: FAIL, {len(problems)} problems")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
