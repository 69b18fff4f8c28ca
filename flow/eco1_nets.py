"""Find the nets of the acceptance compare in the netlist of release 1.0.1.

The compare has no RTL names left after synthesis, so its nets are found by
simulation: the combinational logic in front of u_gate.accepted_1 is run on
random register values, and a net is taken as a threshold bit or as the
training flag when its values match the register-level function of that
signal in every pattern. The acceptance function itself is checked against
the same patterns before anything is written.
"""

import argparse
import re
import sys

import numpy as np

WORDS = 64
CONFIG_BITS = 35
THRESHOLD_LSB = 2

instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(sg13g2_\w+)"?\s*\)', text):
        following = text.find("\n  cell (", match.end())
        body = text[match.end():following if following > 0 else None]
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            segment = body[pin.end():].split("pin (")[0]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", segment).group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
            if direction == "output" and function:
                outputs[pin.group(1)] = function.group(1)
        functions[match.group(1)] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r'P["\1"]', expression)
    expression = re.sub(r"([\])])\s+(P\[|\()", r"\1 & \2", expression)
    return compile(expression, function, "eval")


class Netlist:
    def __init__(self, netlist, liberty, seed):
        self.functions = liberty_functions(liberty)
        self.compiled = {cell: {pin: python_expression(f) for pin, f in outputs.items()}
                         for cell, outputs in self.functions.items()}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for match in instance_pattern.finditer(open(netlist).read()):
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
            self.instances[name] = (master, pins)
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master.startswith("RM_") and "DOUT" in pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.random = np.random.default_rng(seed)
        self.values = {}

    def is_source(self, master):
        return master.startswith("RM_") or master not in self.functions or "dfr" in master or "slgcp" in master

    def random_word(self):
        return self.random.integers(0, 2**63, WORDS, dtype=np.uint64) * 2 + self.random.integers(0, 2, WORDS, dtype=np.uint64)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = np.full(WORDS, 0 if current == "1'b0" else 2**64 - 1, np.uint64)
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = self.random_word()
                stack.pop()
                continue
            name, _ = self.drivers[current]
            master, pins = self.instances[name]
            if master == "sg13g2_tielo" or master == "sg13g2_tiehi":
                self.values[current] = np.full(WORDS, 0 if master == "sg13g2_tielo" else 2**64 - 1, np.uint64)
                stack.pop()
                continue
            if self.is_source(master):
                self.values[current] = self.random_word()
                stack.pop()
                continue
            outputs = self.functions[master]
            missing = [net for pin, net in pins.items() if pin not in outputs and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            P = {pin: self.values[net] for pin, net in pins.items() if pin not in outputs}
            for pin, code in self.compiled[master].items():
                if pin in pins:
                    self.values[pins[pin]] = eval(code)
            stack.pop()
        return self.values[net]

    def register_output(self, name):
        if name not in self.instances:
            raise SystemExit(f"eco1_nets: FAIL, register {name} not in the netlist")
        return self.value(self.instances[name][1]["Q"])

    def fan_in(self, net):
        cone = set()
        nets = [net]
        while nets:
            current = nets.pop()
            if current not in self.drivers:
                continue
            name, _ = self.drivers[current]
            master, pins = self.instances[name]
            if name in cone or self.is_source(master) or "tie" in master:
                continue
            cone.add(name)
            nets.extend(net for pin, net in pins.items() if pin not in self.functions[master])
        return cone


def bits(word):
    return np.unpackbits(word.view(np.uint8)).astype(bool)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the nets and pins found")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty, args.seed)
    accepted = "\\u_gate.accepted_1$_DFF_P_"
    if accepted not in netlist.instances:
        print(f"eco1_nets: FAIL, {accepted} not in the netlist")
        return 1
    accepted_d = netlist.instances[accepted][1]["D"]
    cone = netlist.fan_in(accepted_d)

    # register-level signals
    weakest = [bits(netlist.value(netlist.instances[f"\\u_gate.weakest_1[{k}]$_DFF_P_"][1]["D"])) for k in range(4)]
    training = bits(netlist.register_output("\\u_llr_output.demapped_training$_DFF_P_"))
    context = [bits(netlist.register_output(f"\\demapped_tag[{16 + k}]$_DFF_P_")) for k in range(2)]
    oldest = [bits(netlist.register_output(f"\\u_bin_input.oldest[{c}]$_DFF_PN0_")) for c in range(4)]
    threshold = []
    for k in range(4):
        bit = np.zeros_like(training)
        for c in range(4):
            chosen = (context[0] == bool(c & 1)) & (context[1] == bool(c & 2))
            for slot in range(2):
                index = CONFIG_BITS * ((3 - c) * 2 + 1 - slot) + THRESHOLD_LSB + k
                config = bits(netlist.register_output(f"\\u_bin_input.slot_config[{index}]$_DFF_PN0_"))
                bit |= chosen & (oldest[c] == bool(slot)) & config
        threshold.append(bit)
    value = lambda vector: sum(vector[k].astype(int) << k for k in range(4))
    expected = ~training & (value(weakest) >= value(threshold))
    if not (bits(netlist.value(accepted_d)) == expected).all():
        print("eco1_nets: FAIL, u_gate.accepted_1 does not take !training && weakest >= threshold")
        return 1

    # nets and the compare pins on them
    # A net counts when a gate other than a buffer reads it inside the cone.
    def readers(signal):
        found = {}
        for name in cone:
            master, pins = netlist.instances[name]
            if master.startswith("sg13g2_buf"):
                continue
            for pin, net in pins.items():
                if pin in netlist.functions[master]:
                    continue
                net_bits = bits(netlist.value(net))
                if (net_bits == signal).all():
                    found.setdefault((net, 0), []).append(f"{name}/{pin}")
                elif (net_bits == ~signal).all():
                    found.setdefault((net, 1), []).append(f"{name}/{pin}")
        return found

    lines = []
    for k in range(4):
        found = readers(threshold[k])
        if len(found) != 1:
            print(f"eco1_nets: FAIL, threshold[{k}] is read from {len(found)} nets: {sorted(found)}")
            return 1
        (net, inverted), pins = next(iter(found.items()))
        lines.append(f"threshold {k} {net.lstrip(chr(92))} {inverted} {' '.join(sorted(pins))}")
    found = readers(training)
    if len(found) != 1 or next(iter(found))[1] != 0:
        print(f"eco1_nets: FAIL, the training flag is read from {len(found)} nets: {sorted(found)}")
        return 1
    (net, _), pins = next(iter(found.items()))
    lines.append(f"training 0 {net.lstrip(chr(92))} 0 {' '.join(sorted(pins))}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("eco1_nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
