#!/usr/bin/env python3
"""Compare a corner's timing model with flat timing of the final layout, port by port."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
ABSOLUTE_PS = 10.0
RELATIVE = 0.02

# checks, where a model slack above the flat one is optimistic
CHECKS = {
    "setup": "input setup",
    "hold": "input hold",
    "output_max": "clock to output, late",
    "output_min": "clock to output, early",
}


def liberty_pins(path):
    """Direction, capacitance and related clocks of every pin of the model's cell."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    pins = {}
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [argument.strip('"') for argument in tokens[position + 2:end] if argument != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                stack.append((token, arguments, {}))
                position = end + 2
                continue
            position = end + 2
            continue
        if token == "}":
            kind, arguments, attributes = stack.pop()
            if kind == "timing" and stack and stack[-1][0] == "pin":
                stack[-1][2].setdefault("timing", []).append(attributes)
            elif kind == "pin":
                pins[arguments[0]] = attributes
            position += 1
            continue
        if position + 2 < len(tokens) and tokens[position + 1] == ":" and stack:
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
            continue
        position += 1
    if not pins:
        sys.exit(f"view_compare: no pins read from {path}")
    return pins


def port_header(netlist, top):
    """Port declarations of the top module of a Verilog netlist."""
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2|RM_|endmodule)", text, re.S | re.M)
    if not match:
        sys.exit(f"view_compare: no module {top} in {netlist}")
    names = [name.strip() for name in match.group(1).split(",")]
    declarations = [line.strip() for line in match.group(2).splitlines() if re.match(r"\s*(input|output)\b", line)]
    return names, declarations


def write_wrapper(path, netlist, top, wrapper):
    names, declarations = port_header(netlist, top)
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    path.write_text(
        f"module {wrapper} ({', '.join(names)});\n  " + "\n  ".join(declarations)
        + f"\n  {top} u_model (\n    {connections}\n  );\nendmodule\n")


def write_constraints(path, sdc, pins, inputs, slews):
    """Block constraints without uncertainty and budgets: every port with an arc
    is timed from or to its clock's edge at the port."""
    kept = []
    for line in Path(sdc).read_text().splitlines():
        if re.match(r"(create_clock|set_timing_derate|set_case_analysis|set_load|set_max_delay|set_false_path)\b", line):
            kept.append(line)
        elif inputs == "driver" and line.startswith("set_driving_cell"):
            kept.append(line)
    if inputs == "transition":
        for line in Path(slews).read_text().splitlines():
            port, rise, fall = line.split("\t")
            kept.append(f"set_input_transition -rise {rise} [get_ports {{{port}}}]")
            kept.append(f"set_input_transition -fall {fall} [get_ports {{{port}}}]")
    if not any(line.startswith("create_clock") for line in kept):
        sys.exit(f"view_compare: no clock in {sdc}")
    kept.append("set_propagated_clock [all_clocks]")
    for name, pin in sorted(pins.items()):
        clocks = sorted({timing["related_pin"] for timing in pin.get("timing", []) if "related_pin" in timing})
        command = "set_input_delay" if pin.get("direction") == "input" else "set_output_delay"
        for index, clock in enumerate(clocks):
            add = " -add_delay" if index else ""
            kept.append(f"{command} 0 -clock {clock}{add} [get_ports {{{name}}}]")
    path.write_text("\n".join(kept) + "\n")


def read_slacks(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        port, check, value = line.split("\t")
        values[(port, check)] = None if value == "none" else float(value)
    return values


def run(command, environment, log):
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        sys.exit(f"view_compare: {' '.join(command)} failed, see {log}\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, help="slow, typ or fast")
    parser.add_argument("--model", required=True, help="the corner's Liberty model")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the ports")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", default="channel_tracker")
    parser.add_argument("--inputs", choices=["transition", "driver", "ideal"], default="transition",
                        help="input transitions from --slews as the model was taken, the SDC's driving cell, or none")
    parser.add_argument("--slews", help="port, rise and fall transition in ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.tsv"):
        stale.unlink()
    pins = liberty_pins(args.model)
    constraints = work / "constraints.sdc"
    if args.inputs == "transition" and not args.slews:
        sys.exit("view_compare: --inputs transition needs --slews")
    write_constraints(constraints, args.sdc, pins, args.inputs, args.slews)
    wrapper = work / "wrapper.v"
    write_wrapper(wrapper, args.netlist, args.top, "model_top")

    # flat and model sessions
    sessions = []
    for side in ("flat", "model"):
        environment = dict(os.environ, CORNER=args.corner, SIDE=side, CONSTRAINTS=str(constraints),
                           OUT=str(work / f"{side}.tsv"), DB=args.db, SPEF=args.spef,
                           MODEL=args.model, WRAPPER=str(wrapper), TOP="model_top")
        threads = args.threads if side == "flat" else 1
        tool = args.openroad if side == "flat" else args.sta
        command = [tool, "-no_init", "-exit", "-threads", str(threads), "flow/view_timing.tcl"]
        sessions.append((command, environment, str(work / f"{side}.log")))
    with ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(run, *session) for session in sessions]:
            future.result()
    periods = port_periods(args.sdc, pins)
    flat = read_slacks(work / "flat.tsv")
    model = read_slacks(work / "model.tsv")

    # differences
    rows = []
    failures = []
    for key in sorted(set(flat) | set(model)):
        port, check = key
        flat_value = flat.get(key)
        model_value = model.get(key)
        if key not in flat or key not in model:
            failures.append(f"{port} {check}: missing on the {'flat' if key not in flat else 'model'} side")
            continue
        if flat_value is None and model_value is None:
            continue
        if flat_value is None or model_value is None:
            failures.append(f"{port} {check}: {'no flat path' if flat_value is None else 'no model arc'}"
                            f" (flat {flat_value}, model {model_value})")
            continue
        if check == "cap":
            difference = (flat_value - model_value) * 1000.0
            tolerance = RELATIVE * flat_value * 1000.0
            arc = flat_value * 1000.0
            unit = "fF"
        else:
            difference = (model_value - flat_value) * 1000.0
            arc = arc_value(check, flat_value, periods.get(port, 0.0))
            tolerance = max(ABSOLUTE_PS, RELATIVE * abs(arc) * 1000.0)
            unit = "ps"
        rows.append((port, check, flat_value, model_value, arc, difference, tolerance, unit))
        if difference > tolerance:
            failures.append(f"{port} {CHECKS.get(check, 'pin capacitance')}: model optimistic by "
                            f"{difference:.1f} {unit}, allowed {tolerance:.1f} {unit}")

    if not rows:
        failures.append("no arc was compared")

    report = work / "compare.txt"
    with open(report, "w") as output:
        output.write(f"corner {args.corner}, model {args.model}, layout {args.db}, {args.spef}\n")
        output.write(f"inputs: {args.inputs}\n")
        output.write("difference > 0: the model is optimistic (slack above flat, or capacitance below flat)\n\n")
        output.write(f"{'port':<18} {'check':<11} {'flat':>10} {'model':>10} {'difference':>11} {'allowed':>8}\n")
        for port, check, flat_value, model_value, arc, difference, tolerance, unit in rows:
            output.write(f"{port:<18} {check:<11} {flat_value * 1000.0:>10.1f} {model_value * 1000.0:>10.1f} "
                         f"{difference:>8.1f} {unit} {tolerance:>5.1f} {unit}\n")
        output.write("\nworst difference of each check\n")
        for check in list(CHECKS) + ["cap"]:
            chosen = [row for row in rows if row[1] == check]
            if chosen:
                worst = max(chosen, key=lambda row: row[5])
                output.write(f"{check:<11} {worst[5]:8.1f} {worst[7]} at {worst[0]}, {len(chosen)} ports\n")
        output.write("\n" + "\n".join(failures) + ("\n" if failures else ""))
        output.write(f"view_compare {args.corner}: {'FAIL' if failures else 'PASS'}\n")
    print("worst difference" + report.read_text().split("\nworst difference", 1)[1].rstrip())
    if failures:
        sys.exit(1)


def arc_value(check, slack, period):
    """The arc that a slack stands for, with the port timed at its clock's edge."""
    if check in ("setup", "output_max"):
        return period - slack
    if check == "hold":
        return -slack
    return slack


def port_periods(sdc, pins):
    """The shortest period among the clocks of each port's arcs."""
    clocks = {}
    for match in re.finditer(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", Path(sdc).read_text(), re.M):
        clocks[match.group(1)] = float(match.group(2))
    periods = {}
    for name, pin in pins.items():
        related = {timing["related_pin"] for timing in pin.get("timing", []) if "related_pin" in timing}
        known = [clocks[clock] for clock in related if clock in clocks]
        periods[name] = min(known) if known else 0.0
    return periods


if __name__ == "__main__":
    main()
