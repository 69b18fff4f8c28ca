#!/usr/bin/env python3
"""List the nets of a SPEF file whose resistor network does not join all of
their pins.

The detailed router can leave a net whose wire is in pieces that OpenRCX does
not join (at 0402844, the tie net shared_sg13g2_tielo_net115: one antenna
diode hung on a resistor to a node that met no other resistor). Sign-off's
parasitics check fails such a net. Each net with two or more pins is checked:
its pins (the *CONN section) must lie in one piece of the graph of its *RES
section. The names of the nets in pieces are printed, one a line, each
followed by the pins that lie apart from its driver's piece (instance/pin);
with --fail, the script exits 1 if there is one. A SPEF without any *D_NET, or a
line of a net's sections that does not parse, is an error.

    python3 flow/spef_opens.py build/final/channel_tracker_slow.spef --fail
"""

import argparse
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def pin_name(names, pin):
    if ":" not in pin:
        return names.get(pin, pin)
    inst, port = pin.rsplit(":", 1)
    return f"{names.get(inst, inst)}/{port}"


def opens(path):
    names = {}
    broken = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if section is None and re.match(r"^\*\d+ \S+$", line):
                index, name = line.split()
                names[index] = name.replace("\\", "")
                continue
            if line.startswith("*D_NET "):
                net = line.split()[1]
                pins = []
                parent = {}
                section = "head"
                nets += 1
                continue
            if net is None:
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            if line == "*END":
                if len(pins) >= 2:
                    roots = {find(parent, pin) for pin, _ in pins}
                    if len(roots) > 1:
                        # a port that drives the net is an input ('I'), a
                        # cell output an 'O'
                        drivers = [pin for pin, direction in pins if direction == "O"] or [pins[0][0]]
                        root = find(parent, drivers[0])
                        apart = [pin_name(names, pin) for pin, _ in pins if find(parent, pin) != root]
                        broken.append((names.get(net, net), apart))
                net = None
                section = None
                continue
            fields = line.split()
            if section == "*CONN":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    raise SystemExit(f"{path}:{number}: unparsed *CONN line: {line}")
                pins.append((fields[1], fields[2]))
            elif section == "*RES":
                if len(fields) != 4:
                    raise SystemExit(f"{path}:{number}: unparsed *RES line: {line}")
                a, b = find(parent, fields[1]), find(parent, fields[2])
                parent[a] = b
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    raise SystemExit(f"{path}:{number}: unparsed *CAP line: {line}")
            else:
                raise SystemExit(f"{path}:{number}: line outside a section: {line}")
    if net is not None:
        raise SystemExit(f"{path}: the last net has no *END")
    if nets == 0:
        raise SystemExit(f"{path}: no *D_NET")
    return nets, broken


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("spef")
    parser.add_argument("--fail", action="store_true", help="exit 1 if a net is in pieces")
    args = parser.parse_args()
    nets, broken = opens(args.spef)
    for name, apart in broken:
        print(" ".join([name] + apart))
    print(f"{args.spef}: {nets} nets, {len(broken)} in pieces", file=sys.stderr)
    if args.fail and broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
