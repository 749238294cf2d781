import re
import subprocess
import sys
from pathlib import Path

import odb

# Each damage below must show as its own failure.
EXPECTED = ["settings/signal_layers", "settings/scan_chains", "macros/orientation", "macros/channels", "pins/sides", "scan/stitched"]

placed, folder = Path(sys.argv[1]), Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)

# SETTINGS
setup = Path("flow/gfpm/setup.tcl").read_text()
setup = re.sub(r"(?m)^set signal_layers .*$", "set signal_layers M2-M9", setup)
setup = re.sub(r"(?m)^set scan_chains .*$", "set scan_chains 12", setup)
(folder / "setup.tcl").write_text(setup)

# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, str(placed))
block = db.getChip().getBlock()

# A turned macro, and the one beside it pushed into its channel
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
turned = macros[0]
turned.setPlacementStatus("PLACED")
turned.setOrient("R180")
pushed = macros[1]
pushed.setPlacementStatus("PLACED")
x, y = pushed.getLocation()
pushed.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)

# A client pin moved to the east edge
die = block.getDieArea()
bterm = block.findBTerm("client_valid[0]") or block.findBTerm("client_valid\\[0\\]")
old = bterm.getBPins()[0]
layer = old.getBoxes()[0].getTechLayer()
height = old.getBBox().yMax() - old.getBBox().yMin()
width = old.getBBox().xMax() - old.getBBox().xMin()
middle = (die.yMin() + die.yMax()) // 2
odb.dbBPin.destroy(old)
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, layer, die.xMax() - width, middle, die.xMax(), middle + height)
pin.setPlacementStatus("PLACED")

# A chain cut after its scan input
start = block.findBTerm("scan_in[0]") or block.findBTerm("scan_in\\[0\\]")
nets = [start.getNet()]
while nets:
    net = nets.pop()
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            iterm.disconnect()
        elif iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF"):
            nets += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]

odb.write_db(db, str(folder / "bad.odb"))

# CHECK
run = subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py", str(folder / "bad.odb"),
                      "--setup", str(folder / "setup.tcl")], capture_output=True, text=True)
print(run.stdout)
failed = set(re.findall(r"^FAIL (\S+):", run.stdout, re.M))
missed = [name for name in EXPECTED if name not in failed]
if run.returncode != 1 or missed:
    print(f"floorplan_bad: the check exited {run.returncode} and missed {', '.join(missed) or 'nothing'}")
    sys.exit(1)
print(f"floorplan_bad: the check failed as it should, on {', '.join(EXPECTED)}")
