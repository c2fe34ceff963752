# Final database with one pin moved off its side

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
if odb.read_db(db, source) is None or db.getChip() is None:
    sys.exit(f"move_pin: cannot read {source}")
block = db.getChip().getBlock()
die = block.getDieArea()
port = block.findBTerm("fc_valid")
pin = port.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width, depth = box.yMax() - box.yMin(), box.xMax() - box.xMin()
odb.dbBox_destroy(box)
centre = (die.xMin() + die.xMax()) // 2
odb.dbBox_create(pin, layer, centre, die.yMax() - depth, centre + width, die.yMax())
odb.write_db(db, target)
print(f"move_pin: wrote {target} with fc_valid on the north edge")
