"""Copy a database with bin_tvalid moved to the north edge and one net routed on TopMetal1."""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
die = block.getDieArea()

# pin on the wrong edge
port = block.findBTerm("bin_tvalid")
for bpin in list(port.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(port)
x = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(bpin, tech.findLayer("Metal4"), x - 100, die.yMax() - 800, x + 100, die.yMax())
bpin.setPlacementStatus("PLACED")

# wire above the signal layers
net = block.findNet("bin_tvalid")
if net.getWire() is not None:
    odb.dbWire.destroy(net.getWire())
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(tech.findLayer("TopMetal1"), "ROUTED")
encoder.addPoint(x, die.yMax() - 20000)
encoder.addPoint(x + 50000, die.yMax() - 20000)
encoder.end()

odb.write_db(database, sys.argv[2])
