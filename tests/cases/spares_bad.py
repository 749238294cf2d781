import sys
from pathlib import Path

import odb

# One spare NAND2 loses dont_touch and is taken out, as a sweep of cells without loads would do.
final, damaged = Path(sys.argv[1]), Path(sys.argv[2])
damaged.parent.mkdir(parents=True, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, str(final))
block = db.getChip().getBlock()
inst = block.findInst("spare_g00_nand2_0")
if inst is None:
    sys.exit(f"{final} has no spare_g00_nand2_0")
inst.setDoNotTouch(False)
low = block.findNet("spare_g00_low")
low.setDoNotTouch(False)
odb.dbInst_destroy(inst)
low.setDoNotTouch(True)
odb.write_db(db, str(damaged))
print(f"spare_g00_nand2_0 removed in {damaged}")
