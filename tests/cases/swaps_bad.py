import sys
from pathlib import Path

import odb

# A swap list whose one swap changes a cell's drive and width, BUFx5 to BUFx6f of the same
# flavor, which scripts/apply_swaps.py must refuse: the wider cell's pins lie elsewhere.
database, listing = Path(sys.argv[1]), Path(sys.argv[2])
listing.parent.mkdir(parents=True, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("BUFx5_ASAP7_75t_"):
        wider = name.replace("BUFx5_", "BUFx6f_")
        listing.write_text(f"{inst.getName()} {wider}\n")
        print(f"{listing}: {inst.getName()} from {name} to {wider}")
        break
else:
    sys.exit(f"{database} has no BUFx5 cell")
