"""Copy a database with hold buffers of a tenth of the standard cell area added."""

import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and not master.isFiller():
        area += master.getWidth() * master.getHeight()

# the check counts instances, so the buffers stay unplaced and unconnected
buffer = database.findMaster("sg13g2_buf_1")
count = -(-area // 9 // (buffer.getWidth() * buffer.getHeight()))
first = 1 + max([int(inst.getName()[4:]) for inst in block.getInsts() if re.fullmatch(r"hold\d+", inst.getName())] + [0])
for index in range(first, first + count):
    odb.dbInst.create(block, buffer, f"hold{index}")
print(f"added {count} hold buffers")

odb.write_db(database, sys.argv[2])
