# Clock-tree database with one port register clocked late

import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_layout import output_register  # noqa: E402

source, target = sys.argv[1:3]
STAGES = 12

db = odb.dbDatabase.create()
if odb.read_db(db, source) is None or db.getChip() is None:
    sys.exit(f"late_clock: cannot read {source}")
block = db.getChip().getBlock()

# Take the register behind tx_valid
flop = output_register(block.findBTerm("tx_valid").getNet())
if flop is None:
    sys.exit("late_clock: no register drives tx_valid")

# Put a chain of buffers between its clock pin and the tree, each buffer on the flop's own site
buffer = db.findMaster("BUFx2_ASAP7_75t_R")
clock_pin = flop.findITerm("CLK")
net = clock_pin.getNet()
clock_pin.disconnect()
x, y = flop.getLocation()
for stage in range(STAGES):
    inst = odb.dbInst_create(block, buffer, f"late_clock_{stage}")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"late_clock_net_{stage}")
    inst.findITerm("Y").connect(net)
clock_pin.connect(net)
odb.write_db(db, target)
print(f"late_clock: wrote {target} with {STAGES} buffers ahead of the clock pin of {flop.getName()}")
