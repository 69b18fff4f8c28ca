#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKAGE = os.path.join(REPOSITORY, "rtl", "channel_tracker_pkg.sv")
GATE = os.path.join(REPOSITORY, "rtl", "reliability_gate.sv")
READER = "saturate_ls(product_imag_high, product_imag_low)"

# Yosys matches the registers of both copies by name, and equiv_induct proves that equal
# registers stay equal and give equal outputs in every cycle.
PROOF = """\
read_slang {package} {gate} --top reliability_gate
read_slang {package} {stuck} --top reliability_gate_stuck
proc
memory -nomap
memory_map
async2sync
opt_clean
equiv_make reliability_gate reliability_gate_stuck equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
"""


def main():
    parser = argparse.ArgumentParser(
        description="Prove that product_imag_low of reliability_gate with one bit stuck at 1 "
                    "gives the same outputs as the RTL.")
    parser.add_argument("--bit", type=int, default=4, help="bit of product_imag_low held at 1")
    arguments = parser.parse_args()

    with open(GATE) as handle:
        text = handle.read()

    # the register must have its declaration, its load and this one reader, so that forcing
    # the bit at the reader is the same as forcing the register's output
    uses = re.findall(r"\bproduct_imag_low\b", text)
    if text.count(READER) != 1 or len(uses) != 3:
        print(f"FAIL: expected one reader of product_imag_low, found {len(uses) - 2} uses besides "
              f"the declaration and the load")
        return 1
    stuck = text.replace("module reliability_gate", "module reliability_gate_stuck", 1)
    forced = f"saturate_ls(product_imag_high, product_imag_low | 23'sd{1 << arguments.bit})"
    stuck = stuck.replace(READER, forced)

    with tempfile.TemporaryDirectory() as folder:
        stuck_path = os.path.join(folder, "reliability_gate_stuck.sv")
        script_path = os.path.join(folder, "proof.ys")
        log_path = os.path.join(folder, "proof.log")
        with open(stuck_path, "w") as handle:
            handle.write(stuck)
        with open(script_path, "w") as handle:
            handle.write(PROOF.format(package=PACKAGE, gate=GATE, stuck=stuck_path))
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        with open(log_path) as handle:
            log = handle.read()

    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if result.returncode == 0 and counts and counts.group(2) == "0" \
            and "Equivalence successfully proven!" in log:
        print(f"PASS: product_imag_low[{arguments.bit}] stuck at 1 changes no output of reliability_gate "
              f"({counts.group(1)} equivalence points proven)")
        return 0
    unproven = sorted(set(name.lstrip("\\") for name in re.findall(r"Unproven \$equiv \S+ (\S+) ", log)))
    print(f"FAIL: product_imag_low[{arguments.bit}] stuck at 1 is not proven equal "
          f"(Yosys exit {result.returncode}, unproven: {' '.join(unproven) or 'none listed'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
