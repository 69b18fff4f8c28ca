"""Copy a database with u_estimate turned upside down and u_bank3 moved 30 um west."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# the macros are FIRM, which stops any move
estimate = block.findInst("u_estimate.u_macro")
estimate.setPlacementStatus("PLACED")
estimate.setOrient("R180")
estimate.setPlacementStatus("FIRM")

bank = block.findInst("u_engine.u_bank3.u_macro")
bank.setPlacementStatus("PLACED")
x, y = bank.getLocation()
bank.setLocation(x - 30 * dbu, y)
bank.setPlacementStatus("FIRM")

odb.write_db(database, sys.argv[2])
