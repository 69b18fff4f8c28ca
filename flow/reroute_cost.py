"""What the reroute of an ECO round costs its endpoints.

Reads the endpoint list that the round wrote after its repair, on estimates
for the changed nets (estimate_slacks.txt of the round), and the lists that
the corner reports wrote on the extraction after the reroute
(corner_<corner>_slacks.txt of the next stage), and prints for each check the
worst slack of both, and for the worst endpoints after the reroute the slack
before and after with the change split into its clock part (capture arrival
less launch arrival) and the rest. An unparsed line, a missing file or a
check without endpoints stops it.

usage: reroute_cost.py ESTIMATES EXTRACTED... [--rows N]
"""
import argparse
import sys


def read_slacks(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7 or fields[0] not in ("setup", "hold"):
                sys.exit(f"reroute_cost: {path}:{number}: unparsed line {line.rstrip()!r}")
            check, corner, end, slack, start, launch, capture = fields
            try:
                slack = float(slack)
                launch = None if launch == "-" else float(launch)
                capture = None if capture == "-" else float(capture)
            except ValueError:
                sys.exit(f"reroute_cost: {path}:{number}: unparsed number in {line.rstrip()!r}")
            rows[(check, corner, end)] = (slack, start, launch, capture)
    if not rows:
        sys.exit(f"reroute_cost: {path}: no endpoints")
    return rows


def skew(row):
    _, _, launch, capture = row
    if launch is None or capture is None:
        return None
    return capture - launch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimates")
    parser.add_argument("extracted", nargs="+")
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()

    before = read_slacks(args.estimates)
    after = {}
    for path in args.extracted:
        after.update(read_slacks(path))

    for check, corner in sorted({key[:2] for key in after}):
        ends_after = sorted((row[0], key[2]) for key, row in after.items() if key[:2] == (check, corner))
        ends_before = [row[0] for key, row in before.items() if key[:2] == (check, corner)]
        if not ends_before:
            sys.exit(f"reroute_cost: the estimates have no {check} endpoints at {corner}")
        print(f"{check} {corner}: worst slack {min(ends_before):+.3f} ns after the repair, "
              f"{ends_after[0][0]:+.3f} ns after the reroute")
        common = [key for key in after if key[:2] == (check, corner) and key in before]
        changes = [after[key][0] - before[key][0] for key in common]
        if changes:
            print(f"  {len(common)} endpoints in both lists: mean change {sum(changes) / len(changes):+.3f} ns, "
                  f"worst {min(changes):+.3f} ns")
        sign = -1 if check == "hold" else 1
        clock_parts = [sign * (skew(after[key]) - skew(before[key])) for key in common
                       if skew(after[key]) is not None and skew(before[key]) is not None]
        if clock_parts:
            print(f"  clock part over {len(clock_parts)} register paths: mean {sum(clock_parts) / len(clock_parts):+.3f} ns, "
                  f"worst {min(clock_parts):+.3f} ns")
        print(f"  {'endpoint':<58} {'before':>8} {'after':>8} {'clock':>8} {'other':>8}")
        for slack, end in ends_after[:args.rows]:
            key = (check, corner, end)
            if key not in before:
                print(f"  {end:<58} {'-':>8} {slack:+8.3f} {'-':>8} {'-':>8}")
                continue
            change = slack - before[key][0]
            clock = None
            if skew(after[key]) is not None and skew(before[key]) is not None:
                # hold gains from an earlier capture, setup from a later one
                clock = skew(after[key]) - skew(before[key])
                if check == "hold":
                    clock = -clock
            clock_text = "-" if clock is None else f"{clock:+.3f}"
            other_text = "-" if clock is None else f"{change - clock:+.3f}"
            print(f"  {end:<58} {before[key][0]:+8.3f} {slack:+8.3f} {clock_text:>8} {other_text:>8}")


if __name__ == "__main__":
    main()
