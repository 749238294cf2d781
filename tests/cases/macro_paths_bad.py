import sys
from pathlib import Path

import odb

# Client 5's upper buffer macro is moved 400 um west of the core's north-west corner, which
# stretches its read data and address wires far beyond the die. Moved only to the corner, it
# still kept 90 ps on the placement of route-2, so the corner alone is no longer a bad input.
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
macro.setLocation(core.xMin() - 400 * block.getDbUnitsPerMicron(), core.yMax() - height)
odb.write_db(db, str(damaged))
print(f"{MOVED} moved 400 um west of the north-west corner in {damaged}")
