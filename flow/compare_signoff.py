"""Compare the flow's slack and SRAM pin slew with sign-off's, corner by corner.

Reads the tables of compare_signoff.tcl and sign-off's own endpoint table
(timing/func/CORNER/sta.tsv of a sign-off run). Offsets are the flow's figure
less sign-off's, so a positive slack offset is the flow being optimistic.
"""

import argparse
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
ROLES = {"max": "setup", "min": "hold"}


def fail(message):
    sys.exit(f"compare_signoff: {message}")


def read_session(path, slack, slew, worst):
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 6:
            source, side, role, value, pin = fields[1:]
            key = (side, role, pin)
            slack[source][key] = min(float(value), slack[source].get(key, float("inf")))
        elif kind == "slew" and len(fields) == 4:
            slew[fields[1]][fields[2]] = float(fields[3])
        elif kind == "worst" and len(fields) == 4:
            worst[(fields[1], fields[2])] = float(fields[3])
        elif kind == "parasitics" and len(fields) == 3:
            pass
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}: unparsed line: {line[:120]}")
    if not ended:
        fail(f"{path}: table has no end line, the session stopped early")


def read_sessions(tables, corner):
    slack = {"flow": {}, "signoff": {}}
    slew = {"flow": {}, "signoff": {}}
    worst = {}
    for source in slack:
        read_session(f"{tables}/{corner}_{source}.tsv", slack, slew, worst)
    for source in slack:
        for side in ROLES:
            if not any(key[0] == side for key in slack[source]):
                fail(f"{corner}: no {side} slack on {source} parasitics")
            if (source, side) not in worst:
                fail(f"{corner}: no worst {side} slack on {source} parasitics")
        if not slew[source]:
            fail(f"{corner}: no SRAM pin slews on {source} parasitics")
    return slack, slew, worst


def read_signoff(path):
    slack = {}
    worst = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}: unparsed slack line: {line[:120]}")
            side, role, _, value, pin = fields[1:6]
            key = (side, role, pin)
            slack[key] = min(float(value), slack.get(key, float("inf")))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path}: sign-off's table has no end line")
    for side in ROLES:
        if not any(key[0] == side for key in slack):
            fail(f"{path}: sign-off's table has no {side} slack")
        if side not in worst:
            fail(f"{path}: sign-off's table has no worst {side} slack")
    return slack, worst


def summary(offsets):
    ordered = sorted(offsets)
    def quantile(fraction):
        return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]
    return {
        "count": len(ordered),
        "mean": statistics.fmean(ordered),
        "sigma": statistics.pstdev(ordered),
        "min": ordered[0],
        "p05": quantile(0.05),
        "median": quantile(0.5),
        "p95": quantile(0.95),
        "max": ordered[-1],
    }


def line(label, figures):
    return (f"{label:<34} {figures['count']:>5}  mean {figures['mean']:+.4f}  sigma {figures['sigma']:.4f}  "
            f"min {figures['min']:+.4f}  p05 {figures['p05']:+.4f}  median {figures['median']:+.4f}  "
            f"p95 {figures['p95']:+.4f}  max {figures['max']:+.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of compare_signoff.tcl's CORNER_flow.tsv and CORNER_signoff.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's timing/func folder")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = []
    for corner, name in CORNERS.items():
        slack, slew, worst = read_sessions(arguments.tables, corner)
        signoff, signoff_worst = read_signoff(f"{arguments.signoff}/{name}/sta.tsv")
        report.append(f"{name}")
        for side, role in ROLES.items():
            report.append(f"  worst {role}: flow {worst[('flow', side)]:+.4f}, sign-off parasitics {worst[('signoff', side)]:+.4f},"
                          f" sign-off's run {signoff_worst[side]:+.4f} ns")

            # endpoints of the check, worst first by sign-off's own run
            ends = sorted((key for key in signoff if key[0] == side and key[1] == role), key=lambda key: signoff[key])
            ends = ends[:arguments.count]
            if len(ends) < arguments.count:
                fail(f"{name}: only {len(ends)} {role} endpoints in sign-off's table")
            missing = [key for key in ends if key not in slack["flow"] or key not in slack["signoff"]]
            if missing:
                fail(f"{name}: {len(missing)} of sign-off's {role} endpoints not timed in the session, such as {missing[0][2]}")
            report.append(line(f"  {role}, flow less sign-off (ns)",
                               summary([slack["flow"][key] - signoff[key] for key in ends])))
            report.append(line(f"  {role}, extraction alone (ns)",
                               summary([slack["flow"][key] - slack["signoff"][key] for key in ends])))
            report.append(line(f"  {role}, session less sign-off (ns)",
                               summary([slack["signoff"][key] - signoff[key] for key in ends])))
            worst_end = max(ends, key=lambda key: abs(slack["flow"][key] - signoff[key]))
            report.append(f"    largest offset {slack['flow'][worst_end] - signoff[worst_end]:+.4f} ns at {worst_end[2]}"
                          f" (flow {slack['flow'][worst_end]:+.4f}, sign-off {signoff[worst_end]:+.4f})")
            missed = [key for key in ends if signoff[key] < 0]
            if missed:
                report.append(f"    {len(missed)} of them miss at sign-off, by the flow at most"
                              f" {max(slack['flow'][key] for key in missed):+.4f} ns")

        # SRAM input slews, by pin kind
        pins = sorted(slew["flow"])
        if sorted(slew["signoff"]) != pins:
            fail(f"{name}: the two parasitics give different SRAM input pins")
        report.append(line("  SRAM input slew, flow less sign-off (ns)",
                           summary([slew["flow"][pin] - slew["signoff"][pin] for pin in pins])))
        report.append(line("  SRAM input slew ratio, flow/sign-off",
                           summary([slew["flow"][pin] / slew["signoff"][pin] for pin in pins])))
        highest = sorted(pins, key=lambda pin: slew["signoff"][pin], reverse=True)[:5]
        for pin in highest:
            report.append(f"    {pin:<40} flow {slew['flow'][pin]:.4f}, sign-off {slew['signoff'][pin]:.4f} ns")
        report.append("")

    with open(arguments.out, "w") as out:
        out.write("\n".join(report))
    print("\n".join(report))


if __name__ == "__main__":
    main()
