"""Share of the standard cell area taken by hold buffers."""

import re
import sys
from pathlib import Path

import odb

LIMIT = 8.0

# repair_timing -hold names its buffers hold1, hold2 and so on
HOLD_NAME = re.compile(r"hold\d+$")


def is_buffer(master):
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"]
    return master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")) and len(inputs) == 1 and len(outputs) == 1


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -no_init -exit flow/checks/hold_share.py DATABASE")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"hold_share: FAIL, {path} is missing")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    misnamed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if not HOLD_NAME.match(inst.getName()):
            continue
        if not is_buffer(master):
            misnamed.append(f"{inst.getName()} is {master.getName()}")
            continue
        hold_area += area
        hold_count += 1
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if cell_area == 0:
        print(f"hold_share: FAIL, {path} holds no standard cells")
        return 1

    share = 100.0 * hold_area / cell_area
    print(f"{path}: {cell_area:.0f} um2 of standard cells, fill and decap left out")
    used = ", ".join(f"{count} {name}" for name, count in sorted(masters.items())) or "none"
    print(f"hold buffers: {hold_count} ({used}), {hold_area:.0f} um2")
    for problem in misnamed:
        print(f"     {problem}, not a buffer")
    print(f"hold buffer share {share:.2f}%, limit {LIMIT:.0f}%")
    if share > LIMIT or misnamed:
        print("hold_share: FAIL")
        return 1
    print("hold_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
