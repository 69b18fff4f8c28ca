#!/usr/bin/env python3
"""Fail on every instance of a Verilog netlist or a GDS whose cell is not on the approved list."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from approved_library import APPROVED, MACROS  # noqa: E402

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "real", "always", "initial",
    "function", "task", "specify", "generate", "endgenerate", "begin", "end", "if", "else", "for", "case",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
KIT_PREFIXES = ("sg13g2_", "RM_IHPSG13_", "bondpad_")


def from_kit(cell):
    return cell.startswith(KIT_PREFIXES)


def verilog_instances(path):
    """Yield (module, instance, cell) for every instance, and the names of the modules defined."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = []
    instances = []
    module = None
    statement = []
    for token in tokens:
        if token == "module" and module is None:
            module = ""
            statement = []
            continue
        if module == "":
            module = token
            modules.append(module)
            continue
        if token == "endmodule":
            module = None
            statement = []
            continue
        if module is None:
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] not in KEYWORDS and not statement[0].startswith("`") and len(statement) > 2:
            cell = statement[0].lstrip("\\")
            position = 1
            if statement[1] == "#":
                depth = 0
                for position in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[position], 0)
                    if depth == 0:
                        break
                position += 1
            if position < len(statement) and statement[position + 1:position + 2] == ["("]:
                instances.append((module, statement[position].lstrip("\\"), cell))
            elif module and statement[0] not in ("(", ")", "{", "}", "=", "."):
                raise SystemExit(f"{path}: unparsed statement in {module}: {' '.join(statement[:8])}")
        statement = []
    if module is not None:
        raise SystemExit(f"{path}: module {module} has no endmodule")
    return modules, instances


def gds_instances(path):
    """Yield (parent, instance, cell) for every reference reached from the top cell, macros not entered."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise SystemExit(f"{path}: expected one top cell, found {len(tops)}")
    own = []
    instances = []
    pending = [tops[0]]
    seen = set()
    while pending:
        cell = pending.pop()
        if cell.cell_index() in seen:
            continue
        seen.add(cell.cell_index())
        own.append(cell.name)
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            name = child.name
            instances.append((cell.name, f"{instance.trans}", name))
            if not from_kit(name):
                pending.append(child)
    return own, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v) or layouts (.gds)")
    args = parser.parse_args()
    approved = set(APPROVED)
    macros = set(MACROS)
    failed = False
    for path in args.files:
        if not path.exists():
            print(f"{path}: missing")
            failed = True
            continue
        if path.suffix in (".gds", ".gz") or path.name.endswith(".gds.gz"):
            own, instances = gds_instances(path)
        else:
            own, instances = verilog_instances(path)
        if not instances:
            print(f"{path}: no instances found")
            failed = True
            continue
        counts = {}
        removed = []
        for parent, instance, cell in instances:
            counts[cell] = counts.get(cell, 0) + 1
            if cell in approved or cell in macros or (cell in own and not from_kit(cell)):
                continue
            removed.append((parent, instance, cell))
        for parent, instance, cell in removed:
            print(f"{path}: {parent}/{instance} is {cell}, which is not approved")
        used = sum(count for cell, count in counts.items() if cell in approved)
        placed_macros = sum(count for cell, count in counts.items() if cell in macros)
        print(f"{path}: {used} approved cells, {placed_macros} macros, {len(removed)} not approved")
        failed |= bool(removed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
