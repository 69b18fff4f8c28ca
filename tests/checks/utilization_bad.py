"""Copy a database with every second standard cell removed."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
for inst in cells[::2]:
    odb.dbInst.destroy(inst)
print(f"removed {len(cells[::2])} of {len(cells)} cells")

odb.write_db(database, sys.argv[2])
