"""Writes a copy of a placed database with three planted floorplan faults, for the floorplan check to fail on.

Run with openroad -python: damage_floorplan.py PLACED.odb DAMAGED.odb
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# a bank turned a quarter
for inst in block.getInsts():
    if inst.getMaster().isBlock() and "bank_2_1" in inst.getName().replace("[", "_").replace("]", "_").replace("__", "_"):
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R90")
        inst.setPlacementStatus("FIRM")
        break

# station 3 pushed against station 2
for inst in block.getInsts():
    if inst.getMaster().isBlock() and "bank_3_" in inst.getName().replace("[", "_").replace("]", "_").replace("__", "_"):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - 100000, y)
        inst.setPlacementStatus("FIRM")

# a track pin moved to the left edge
term = block.findBTerm("trk_valid")
for pin in term.getBPins():
    shapes = [(shape.getTechLayer(), shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()) for shape in pin.getBoxes()]
    for shape in list(pin.getBoxes()):
        odb.dbBox_destroy(shape)
    for layer, width, height in shapes:
        odb.dbBox_create(pin, layer, 0, 1000000, height, 1000000 + width)

odb.write_db(db, sys.argv[2])
