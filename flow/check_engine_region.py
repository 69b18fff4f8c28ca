"""Share of the engine's cell area that lies in its region, the square between the four banks' halos."""

import sys
from pathlib import Path

import odb

MIN_SHARE = 98.0
MAX_MISSING = 2.0
HALO = 20.0

database_file, list_file = sys.argv[1], Path(sys.argv[2])
if not list_file.is_file():
    sys.exit(f"FAIL engine region: no engine cell list at {list_file}")
names = [line.strip() for line in list_file.read_text().splitlines() if line.strip()]
if not names:
    sys.exit(f"FAIL engine region: {list_file} is empty")

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
banks = [block.findInst(f"u_engine.u_bank{index}.u_macro") for index in range(4)]
if None in banks:
    sys.exit("FAIL engine region: a bank is not in the database")
boxes = [bank.getBBox() for bank in banks]
west = boxes[1].xMax() + round(HALO * dbu)
south = boxes[0].yMax() + round(HALO * dbu)
east = boxes[3].xMin() - round(HALO * dbu)
top = boxes[2].yMin() - round(HALO * dbu)

inside = 0.0
outside = 0.0
missing = 0
north = []
for name in names:
    inst = block.findInst(name)
    if inst is None:
        missing += 1
        continue
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if west <= x <= east and south <= y <= top:
        inside += area
    else:
        outside += area
        north.append((area, name, box.xMin() / dbu, box.yMin() / dbu))

total = inside + outside
share = 100 * inside / total if total else 0.0
missing_share = 100 * missing / len(names)
print(f"engine cells {len(names)}, {missing} not in the database ({missing_share:.1f}%)")
print(f"engine area {total:.0f} um2, {inside:.0f} um2 in ({west / dbu:.2f}, {south / dbu:.2f}) to ({east / dbu:.2f}, {top / dbu:.2f}) um ({share:.1f}%)")
for area, name, x, y in sorted(north, reverse=True)[:10]:
    print(f"  outside: {name} ({area:.1f} um2) at ({x:.1f}, {y:.1f})")
problems = []
if share < MIN_SHARE:
    problems.append(f"{share:.1f}% of the engine area lies in its region, under {MIN_SHARE}%")
if missing_share > MAX_MISSING:
    problems.append(f"{missing_share:.1f}% of the listed engine cells are not in the database")
for problem in problems:
    print(f"FAIL engine region: {problem}")
if problems:
    sys.exit(1)
print("PASS engine region")
