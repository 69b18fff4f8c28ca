#!/usr/bin/env python3
"""Write zero-delay Verilog models of library cells from the functions in their Liberty views."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # a simple attribute is one token, and some views leave out its semicolon
            stack[-1].attributes[token] = unquote(tokens[position + 2]) if position + 2 < count else ""
            position += 3
            continue
        if following == "(":
            arguments = []
            position += 2
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
            continue
        raise ValueError(f"{path}: unparsed Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


class Expression:
    """Liberty function syntax, turned into a Verilog expression."""

    OPERAND = re.compile(r"[A-Za-z_][\w\[\]]*|[01]")

    def __init__(self, text):
        self.tokens = []
        for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|\S", text):
            previous = self.tokens[-1] if self.tokens else None
            # juxtaposed operands mean AND
            if previous is not None and (self.OPERAND.fullmatch(previous) or previous in (")", "'")) and \
                    (self.OPERAND.fullmatch(token) or token in ("(", "!")):
                self.tokens.append("&")
            self.tokens.append(token)
        self.check_mixing(text)
        self.position = 0

    def check_mixing(self, text):
        # Texts disagree on whether ^ binds tighter than AND, so a mix of the
        # two without parentheses is refused rather than guessed.
        levels = [set()]
        for token in self.tokens:
            if token == "(":
                levels.append(set())
            elif token == ")" and len(levels) > 1:
                levels.pop()
            elif token in ("&", "*"):
                levels[-1].add("&")
            elif token in ("|", "+"):
                levels[-1].add("|")
            elif token == "^":
                levels[-1].add("^")
            if "^" in levels[-1] and len(levels[-1]) > 1:
                raise ValueError(f"function '{text}' mixes ^ with other operators")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unparsed function near '{''.join(self.tokens[self.position:])}'")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in ("&", "*"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.parse_unary()
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in a function")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is not None and self.OPERAND.fullmatch(token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}' in a function")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).parse()


def edge_of(text, what):
    """The event and the active condition of a clock, clear or preset that is one pin or its inverse."""
    found = re.fullmatch(r"\s*(!?)\s*\(?\s*([A-Za-z_]\w*)\s*\)?\s*('?)\s*", text)
    if not found:
        raise ValueError(f"{what} '{text}' is not one pin")
    inverted = bool(found.group(1)) != bool(found.group(3))
    pin = found.group(2)
    return ("negedge " if inverted else "posedge ") + pin, ("~" if inverted else "") + pin


def bus_width(library, bus):
    kind = bus.attributes.get("bus_type", "")
    for group in library.find("type"):
        if group.name() == kind:
            low = int(group.attributes.get("bit_from", 0))
            high = int(group.attributes.get("bit_to", 0))
            return max(low, high), min(low, high)
    raise ValueError(f"bus {bus.name()} has the unknown type '{kind}'")


def ports_of(library, cell):
    """(name, direction, range) for every signal pin and bus of a cell, in order."""
    ports = []
    for group in cell.groups:
        if group.kind == "pin":
            direction = group.attributes.get("direction", "")
            if direction in ("input", "output", "inout"):
                ports.append((group.name(), direction, ""))
        elif group.kind == "bus":
            high, low = bus_width(library, group)
            ports.append((group.name(), group.attributes.get("direction", "input"), f"[{high}:{low}] "))
    return ports


def model(library, cell, stub):
    name = cell.name()
    ports = ports_of(library, cell)
    lines = [f"module {name} ({', '.join(port for port, _, _ in ports)});"]
    for port, direction, width in ports:
        lines.append(f"  {direction} {width}{port};")

    if stub:
        for port, direction, width in ports:
            if direction == "output":
                lines.append(f"  assign {port} = '0;")
        lines.append("endmodule")
        return "\n".join(lines)

    kind = cell.attributes.get("clock_gating_integrated_cell", "")
    if kind:
        lines += clock_gate(cell, kind)
        lines.append("endmodule")
        return "\n".join(lines)

    for flop in cell.find("ff"):
        state, inverse = flop.arguments
        clock_event, _ = edge_of(flop.attributes["clocked_on"], "clocked_on")
        events = [clock_event]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop.attributes:
                event, condition = edge_of(flop.attributes[key], key)
                events.append(event)
                branches.append((condition, value))
        if "clear" in flop.attributes and "preset" in flop.attributes:
            raise ValueError(f"{name}: a flop with both clear and preset is not modelled")
        next_state = verilog(flop.attributes["next_state"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({' or '.join(events)})")
        for condition, value in branches:
            lines.append(f"    if ({condition}) {state} <= {value};")
        lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
    if cell.find("latch") or cell.find("statetable"):
        raise ValueError(f"{name}: latches are modelled only as clock gates")

    for pin in cell.find("pin"):
        if pin.attributes.get("direction") == "output":
            function = pin.attributes.get("function")
            if function is None:
                raise ValueError(f"{name}: output {pin.name()} has no function")
            expression = verilog(function)
            lines.append(f"  assign {pin.name()} = {expression};")
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate(cell, kind):
    if not kind.startswith("latch_posedge"):
        raise ValueError(f"{cell.name()}: clock gate '{kind}' is not modelled")
    role = {}
    for pin in cell.find("pin"):
        for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.attributes.get(key, "false").lower() == "true":
                role[key] = pin.name()
    for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
        if key not in role:
            raise ValueError(f"{cell.name()}: no {key}")
    clock = role["clock_gate_clock_pin"]
    enable = role["clock_gate_enable_pin"]
    if "clock_gate_test_pin" in role:
        enable = f"{enable} | {role['clock_gate_test_pin']}"
    # The latch is open while the clock is low, so the enable seen at a rising
    # edge is the one held from the low phase before it.
    return [
        "  reg enable_latch;",
        "  always_latch",
        f"    if (!{clock}) enable_latch = {enable};",
        f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;",
    ]


def write_models(liberty_files, cells, stub_cells, out):
    found = {}
    for path in liberty_files:
        library = parse_liberty(path)
        for cell in library.find("cell"):
            if cell.name() in cells or cell.name() in stub_cells:
                found.setdefault(cell.name(), (library, cell))
    missing = sorted((set(cells) | set(stub_cells)) - set(found))
    if missing:
        raise ValueError(f"no Liberty view for {', '.join(missing)}")
    text = ["// written by flow/checks/liberty_models.py from " + ", ".join(Path(path).name for path in liberty_files)]
    for name in sorted(found):
        library, cell = found[name]
        text.append(model(library, cell, name in stub_cells))
    Path(out).write_text("\n\n".join(text) + "\n")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views, the first one with a cell wins")
    parser.add_argument("--cells", nargs="+", default=[], help="cells to model from their functions")
    parser.add_argument("--stubs", nargs="*", default=[], help="cells to write with outputs held low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    names = write_models(args.liberty, args.cells, args.stubs, args.out)
    print(f"{args.out}: {len(names)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
