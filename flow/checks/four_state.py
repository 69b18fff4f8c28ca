#!/usr/bin/env python3
"""Simulate the RTL in four states through both resets and fail on any unknown control output."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELLS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
MEMORIES = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCH = Path(__file__).resolve().parent / "four_state_tb.sv"

# the kit's cell models trip these on every specify block
KNOWN_NOISE = re.compile(r"sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)")


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            print(f"four_state: FAIL, {Path(command[0]).name} timed out after {timeout} s (log {log})")
            return False
        except FileNotFoundError:
            print(f"four_state: FAIL, {command[0]} is not installed")
            return False
    if result.returncode != 0:
        print(f"four_state: FAIL, {Path(command[0]).name} exited with {result.returncode} (log {log})")
        lines = [line for line in Path(log).read_text(errors="replace").splitlines() if not KNOWN_NOISE.search(line)]
        print("\n".join(lines[-15:]))
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that the RTL paths of the design start from")
    parser.add_argument("--build", type=Path, default=Path("build/checks/four_state"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    sources = [args.root / name for name in design["files"]]
    includes = [args.root / name for name in design.get("inc", [])]
    missing = [str(path) for path in sources + CELLS + MEMORIES + [BENCH] if not path.is_file()]
    if missing:
        print(f"four_state: FAIL, missing {', '.join(missing)}")
        return 1
    args.build.mkdir(parents=True, exist_ok=True)

    # the bench first, so that its timescale reaches the RTL
    program = args.build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(program)]
    command += [f"-I{path}" for path in includes]
    command += [str(BENCH)] + [str(path) for path in sources + CELLS + MEMORIES]
    if not run(command, args.build / "iverilog.log", args.timeout):
        return 1
    if not run(["vvp", "-n", str(program)], args.build / "vvp.log", args.timeout):
        return 1
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(version[0] if version else "iverilog: no version")

    log = (args.build / "vvp.log").read_text(errors="replace")
    for line in log.splitlines():
        if re.match(r"\d+ ns: |read ", line):
            print(line)
    summary = re.search(r"^four_state_tb: (\d+) unknown of (\d+) samples over (\d+) clk and (\d+) pclk cycles$", log, re.M)
    if summary is None or "four_state_tb: done" not in log:
        print(f"four_state: FAIL, the simulation did not finish (log {args.build / 'vvp.log'})")
        return 1
    unknown, samples, clk_cycles, pclk_cycles = (int(value) for value in summary.groups())
    print(f"{unknown} unknown of {samples} samples of the control outputs, "
          f"over {clk_cycles} clk and {pclk_cycles} pclk cycles from reset")
    if unknown or samples == 0:
        print("four_state: FAIL")
        return 1
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
