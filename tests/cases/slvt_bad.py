import sys
from pathlib import Path

import odb

# Every RVT cell takes its SLVT twin, which has the same footprint and pins.
placed, damaged = Path(sys.argv[1]), Path(sys.argv[2])
damaged.parent.mkdir(parents=True, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, str(placed))
block = db.getChip().getBlock()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().getType() == "CORE" and name.endswith("_ASAP7_75t_R"):
        twin = db.findMaster(name[:-1] + "SL")
        if twin is None:
            sys.exit(f"no SLVT twin of {name}")
        inst.swapMaster(twin)
        swapped += 1
odb.write_db(db, str(damaged))
print(f"{swapped} RVT cells swapped to SLVT in {damaged}")
