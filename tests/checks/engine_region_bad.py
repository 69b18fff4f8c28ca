"""Copy a placed database with every fifth engine cell moved north of u_bank2."""

import sys
from pathlib import Path

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
north = block.findInst("u_engine.u_bank2.u_macro").getBBox().yMax() + 40 * dbu

names = [line.strip() for line in Path(sys.argv[2]).read_text().splitlines() if line.strip()]
for name in names[::5]:
    inst = block.findInst(name)
    if inst is not None:
        x, y = inst.getLocation()
        inst.setLocation(x, north)

odb.write_db(database, sys.argv[3])
