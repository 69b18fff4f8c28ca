#!/usr/bin/env python3
"""Set the setup and hold arcs of a timing model to the values measured on the derated layout."""

import argparse
import re
import sys
from pathlib import Path

CHECK_TYPES = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}


def read_measured(path):
    measured = {}
    for line in Path(path).read_text().splitlines():
        port, clock, check, edge, value = line.split("\t")
        measured[(port, clock, check, edge)] = float(value)
    return measured


def patch(lines, measured):
    used = set()
    errors = []
    pin = None
    related = None
    check = None
    edge = None
    output = []
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        elif stripped.startswith("timing()"):
            related = check = edge = None
        elif stripped.startswith("related_pin"):
            related = stripped.split(":", 1)[1].strip(' ";')
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":", 1)[1].strip(' ";')
            check = CHECK_TYPES.get(kind.split("_")[0])
            if check and not kind.endswith("_rising"):
                errors.append(f"{pin}: {kind} against a falling clock edge")
        elif check and re.match(r"(rise|fall)_constraint\(", stripped):
            edge = stripped[:4]
            if not stripped.startswith(f"{edge}_constraint(scalar)"):
                errors.append(f"{pin}: {check} {edge} is a table, not a scalar")
        elif check and edge and stripped.startswith("values("):
            key = (pin, related, check, edge)
            if key not in measured:
                errors.append(f"{pin}: {check} {edge} against {related} was not measured on the layout")
            else:
                used.add(key)
                line = re.sub(r'values\("[^"]*"\)', f'values("{measured[key]:.5f}")', line)
            edge = None
        output.append(line)
    for key in sorted(set(measured) - used):
        errors.append(f"{key[0]}: {key[2]} {key[3]} against {key[1]} is on the layout, not in the model")
    return output, errors, len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="model from write_timing_model")
    parser.add_argument("checks", help="measured arcs: port, clock, setup or hold, edge, ns")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = Path(args.raw).read_text().splitlines()
    output, errors, count = patch(lines, read_measured(args.checks))
    for error in errors:
        print(error)
    if errors or count == 0:
        sys.exit(f"view_model: {len(errors)} arcs disagree, {count} set")
    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"{args.out}: {count} setup and hold values from the derated layout")


if __name__ == "__main__":
    main()
