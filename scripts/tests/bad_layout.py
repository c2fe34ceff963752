# Bad layouts for the layout check

import sys

import odb

source, square_path, banned_path, slvt_path = sys.argv[1:5]


def read():
    db = odb.dbDatabase.create()
    if odb.read_db(db, source) is None or db.getChip() is None:
        sys.exit(f"bad_layout: cannot read {source}")
    return db, db.getChip().getBlock()


# Square die, the core left as it is
db, block = read()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dx(), die.yMin() + die.dx()))
odb.write_db(db, square_path)
print(f"bad_layout: wrote {square_path} with a {die.dx()} x {die.dx()} die")

# One inverter swapped for a cell on the don't-use list
db, block = read()
banned = db.findMaster("INVxp33_ASAP7_75t_R")
inverter = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "INVx1_ASAP7_75t_R")
inverter.swapMaster(banned)
odb.write_db(db, banned_path)
print(f"bad_layout: wrote {banned_path} with {inverter.getName()} as {banned.getName()}")

# One extra instance of an SLVT master, which the technology set-up never loads
db, block = read()
library = db.getLibs()[0]
regular = db.findMaster("INVx1_ASAP7_75t_R")
slvt = odb.dbMaster_create(library, "INVx1_ASAP7_75t_SL")
slvt.setWidth(regular.getWidth())
slvt.setHeight(regular.getHeight())
slvt.setType("CORE")
slvt.setFrozen()
odb.dbInst_create(block, slvt, "slvt_probe")
odb.write_db(db, slvt_path)
print(f"bad_layout: wrote {slvt_path} with one INVx1_ASAP7_75t_SL instance")
