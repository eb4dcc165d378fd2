# Spare flop that drives logic
# Moves the A input of one logic cell onto a spare flop's Q in a copy of a
# routed database, so that the floorplan check must fail on the spare's load.
import sys

import odb

source, target, flop = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
spare = block.findInst(flop)
if spare is None:
    sys.exit(f"spare_flop_drives_logic: no {flop}")
q_net = spare.findITerm("Q").getNet()

# Take the first two-input NAND of the design
for inst in block.getInsts():
    if inst.getMaster().getName() == "sg13g2_nand2_1" and not inst.getName().startswith("spare_"):
        pin = inst.findITerm("A")
        pin.disconnect()
        pin.connect(q_net)
        print(f"spare_flop_drives_logic: {inst.getName()}/A moved onto {q_net.getName()}")
        break
else:
    sys.exit("spare_flop_drives_logic: no sg13g2_nand2_1 found")
odb.write_db(db, target)
