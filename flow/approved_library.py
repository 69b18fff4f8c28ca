#!/usr/bin/env python3
"""Approved Liberty, LEF and don't-use list of the channel tracker, cut from the installed kit."""

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
SRAM = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"))

APPROVED = [
    "sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8",
    "sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8",
    "sg13g2_nand2_1", "sg13g2_nand2b_1", "sg13g2_nand3_1", "sg13g2_nand3b_1",
    "sg13g2_nor2_1", "sg13g2_nor2b_1", "sg13g2_nor3_1",
    "sg13g2_and2_1", "sg13g2_and3_1", "sg13g2_or2_1", "sg13g2_or3_1",
    "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_mux2_1",
    "sg13g2_a21oi_1", "sg13g2_a22oi_1", "sg13g2_o21ai_1",
    "sg13g2_sdfrbpq_1", "sg13g2_slgcp_1",
    "sg13g2_tiehi", "sg13g2_tielo",
    "sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8",
    "sg13g2_decap_4", "sg13g2_decap_8",
    "sg13g2_antennanp",
]

MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]

# The kit has no SRAM view at -40 C. The fast corner pairs the cells at
# fast_1p32V_m40C with the SRAMs at fast_1p32V_m55C, the same voltage and the
# coldest view there is.
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
ROLES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}


def groups(text):
    """Yield (name, start, end) for each cell group of a Liberty library, at depth one."""
    depth = 0
    index = 0
    length = len(text)
    header = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    start = None
    name = None
    while index < length:
        char = text[index]
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if char == '"':
            index = text.index('"', index + 1) + 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 1 and start is not None:
                end = index + 1
                while end < length and text[end] in " \t":
                    end += 1
                if end < length and text[end] == "\n":
                    end += 1
                yield name, start, end
                start = None
        elif depth == 1 and start is None:
            found = header.match(text, index)
            if found:
                name = found.group(1)
                start = text.rfind("\n", 0, index) + 1
                index = found.end() - 1
                continue
        index += 1
    if depth != 0:
        raise ValueError("unbalanced braces")


def cut_liberty(source, target, approved):
    text = source.read_text()
    kept = []
    seen = []
    position = 0
    pieces = []
    for name, start, end in groups(text):
        seen.append(name)
        pieces.append(text[position:start])
        if name in approved:
            pieces.append(text[start:end])
            kept.append(name)
        position = end
    pieces.append(text[position:])
    missing = sorted(set(approved) - set(kept))
    if missing:
        raise SystemExit(f"{source}: approved cells missing: {' '.join(missing)}")
    target.write_text("".join(pieces))
    return seen, kept


def cut_lef(source, target, approved):
    text = source.read_text()
    blocks = list(re.finditer(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n", text, re.M | re.S))
    if not blocks:
        raise SystemExit(f"{source}: no MACRO found")
    names = [block.group(1) for block in blocks]
    head = text[:blocks[0].start()]
    tail = text[blocks[-1].end():]
    if "END LIBRARY" not in tail:
        raise SystemExit(f"{source}: no END LIBRARY after the last MACRO")
    body = [block.group(0) + "\n" for block in blocks if block.group(1) in approved]
    missing = sorted(set(approved) - set(names))
    if missing:
        raise SystemExit(f"{source}: approved cells missing: {' '.join(missing)}")
    target.write_text(head + "".join(body) + tail)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/approved", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    approved = set(APPROVED)

    # cell views
    kit_cells = set(cut_lef(PLATFORM / "lef/sg13g2_stdcell.lef", args.out / "sg13g2_approved.lef", approved))
    for corner in CORNERS:
        seen, kept = cut_liberty(PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib",
                                 args.out / f"sg13g2_approved_{corner}.lib", approved)
        kit_cells |= set(seen)
        print(f"{corner}: {len(kept)} of {len(seen)} Liberty cells kept")

    # removed cells
    removed = sorted(kit_cells - approved)
    (args.out / "dont_use.txt").write_text("\n".join(removed) + "\n")
    (args.out / "approved.txt").write_text("\n".join(APPROVED) + "\n")
    print(f"{len(APPROVED)} cells approved, {len(removed)} removed")

    # corner table for the flow
    # The block's own views are named relative to the tree, so that no path of
    # the checkout reaches the tools (flow/tool_env.sh says why).
    lines = [f"set tech_lef {PLATFORM / 'lef/sg13g2_tech.lef'}",
             f"set cell_lef {args.out / 'sg13g2_approved.lef'}",
             "set macro_lefs [list " + " ".join(str(SRAM / f"lef/{macro}.lef") for macro in MACROS) + "]",
             "set dont_use [list " + " ".join(removed) + "]",
             "set approved [list " + " ".join(APPROVED) + "]"]
    for corner, sram_corner in CORNERS.items():
        libs = [str(args.out / f"sg13g2_approved_{corner}.lib")]
        for macro in MACROS:
            path = SRAM / f"lib/{macro}_{sram_corner}.lib"
            if not path.exists():
                raise SystemExit(f"missing SRAM view {path}")
            libs.append(str(path))
        lines.append(f"set corner_libs({ROLES[corner]}) [list {' '.join(libs)}]")
        lines.append(f"set corner_name({ROLES[corner]}) {corner}")
    for macro in MACROS:
        if not (SRAM / f"lef/{macro}.lef").exists():
            raise SystemExit(f"missing SRAM LEF of {macro}")
    (args.out / "library.tcl").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
