"""Utilization of a placed or routed database against the floorplan target."""

import sys
from pathlib import Path

import odb

# The floorplan sizes the core for 56% once the clock tree, repair and hold
# buffers are in. A placed database sits below that by the allowance it has
# not used yet, so the band is five points either way.
TARGET = 56.0
BAND = 5.0


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -no_init -exit flow/checks/utilization.py DATABASE")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"utilization: FAIL, {path} is missing")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        print(f"utilization: FAIL, {path} has no core area")
        return 1

    # fill and decap are spacers and do not count
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    spacers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.isFiller():
            spacers += 1
        else:
            cell_area += area
            cells += 1
    if cells == 0:
        print(f"utilization: FAIL, {path} holds no standard cells")
        return 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    low = TARGET - BAND
    high = TARGET + BAND
    print(f"{path}: core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {core_area:.0f} um2")
    print(f"standard cells {cell_area:.0f} um2 ({cells} cells, {spacers} fill and decap left out)")
    print(f"macros {macro_area:.0f} um2 ({macros} macros)")
    print(f"utilization {utilization:.1f}%, target {TARGET:.0f}% within {low:.0f}% to {high:.0f}%")
    if not low <= utilization <= high:
        print("utilization: FAIL")
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
