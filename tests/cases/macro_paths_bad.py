import sys
from pathlib import Path

import odb

# Client 5's upper buffer macro is moved from the middle of the south row to the north-west
# corner, which stretches its read data and address wires across the die.
MOVED = "g_client[5].u_buffer.u_sram_hi.u_macro"

placed, damaged = Path(sys.argv[1]), Path(sys.argv[2])
damaged.parent.mkdir(parents=True, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, str(placed))
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getName().replace("\\", "") == MOVED)
core = block.getCoreArea()
height = macro.getBBox().yMax() - macro.getBBox().yMin()
macro.setPlacementStatus("PLACED")
macro.setLocation(core.xMin(), core.yMax() - height)
odb.write_db(db, str(damaged))
print(f"{MOVED} moved to the north-west corner in {damaged}")
