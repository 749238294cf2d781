import argparse
import re
import sys
from pathlib import Path

import odb

ASPECT = 1.6
UTILIZATION = 0.53
UTILIZATION_ROOM = 0.01
CHANNEL_UM = 14.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
SCAN_CHAINS = 16
CHAIN_SPREAD = 0.05
MACROS = {"fakeregfile_128x64": 16, "fakeregfile_32x46": 8}
ORIENTATIONS = {"R0", "MY"}  # N and FN
CLIENT_BITS = {"client_data": 64, "client_bytes": 4}
NORTH_PORTS = ("ahb_", "core_clk", "core_rst_n", "hclk", "hresetn", "test_mode", "scan_en", "scan_in", "scan_out")
PASS_THROUGH = ("BUF", "INV", "HB", "DLL")  # cells that a chain may pass: repair buffers and lockup latches


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed.append(name)


def read_settings(path):
    """The flow's top-level 'set NAME VALUE' lines, with braces and quotes stripped."""
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match[1]] = match[2].strip("{}\"")
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match[1])


def layer_range(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)


def plain(name):
    """OpenROAD keeps bus brackets escaped in names read from Verilog."""
    return name.replace("\\", "")


def um(value, dbu):
    return value / dbu


# SETTINGS
def check_settings(checks, settings):
    wanted = {"utilization_target", "die_area", "core_area", "channel_min", "signal_layers", "clock_layers",
              "grid_pin_layer", "scan_chains"}
    missing = sorted(wanted - settings.keys())
    checks.item("settings", not missing, f"missing {', '.join(missing)}" if missing else "every setting is present")
    if missing:
        return
    utilization = float(settings["utilization_target"])
    checks.item("settings/utilization", abs(utilization - UTILIZATION) < 1e-6, f"utilization_target {utilization:g} (wanted {UTILIZATION:g})")
    channel = float(settings["channel_min"])
    checks.item("settings/channel", channel >= CHANNEL_UM, f"channel_min {channel:g} um (at least {CHANNEL_UM:g})")
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        checks.item(f"settings/{key}", low >= 1 and high <= TOP_SIGNAL_LAYER, f"{settings[key]} (within M1-M{TOP_SIGNAL_LAYER})")
    checks.item("settings/grid_pin_layer", settings["grid_pin_layer"] == SUPPLY_PIN_LAYER,
                f"{settings['grid_pin_layer']} (wanted {SUPPLY_PIN_LAYER})")
    chains = int(settings["scan_chains"])
    checks.item("settings/scan_chains", chains == SCAN_CHAINS, f"{chains} (wanted {SCAN_CHAINS})")


# OUTLINE AND UTILIZATION
def synthesized_area(netlist, db):
    """Cell and macro area of the synthesized netlist, in um2, from the masters' sizes."""
    dbu = db.getTech().getDbUnitsPerMicron()
    sizes = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            sizes[master.getName()] = um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
    area, count = 0.0, 0
    for match in re.finditer(r"^\s*(\w+)\s+\S+\s*\(", netlist.read_text(), re.M):
        if match[1] in sizes:
            area += sizes[match[1]]
            count += 1
    return area, count


def check_outline(checks, block, settings, netlist, db):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    die_um = [um(value, dbu) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    core_um = [um(value, dbu) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    for name, found in (("die_area", die_um), ("core_area", core_um)):
        if name in settings:
            wanted = [float(value) for value in settings[name].split()]
            same = len(wanted) == 4 and all(abs(a - b) < 1.0 / dbu + 1e-9 for a, b in zip(found, wanted))
            checks.item(f"outline/{name}", same, f"{' '.join(f'{v:g}' for v in found)} (setting {settings[name]})")
    width, height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    ratio = width / height
    checks.item("outline/aspect", abs(ratio / ASPECT - 1) <= 0.01, f"{width:g} by {height:g} um, {ratio:.3f}:1 (wanted {ASPECT}:1 within 1%, west and east short)")
    if netlist is None:
        checks.item("outline/utilization", False, "no synthesized netlist given")
        return
    if not netlist.exists():
        checks.item("outline/utilization", False, f"{netlist} is missing")
        return
    area, count = synthesized_area(netlist, db)
    core_area = (core_um[2] - core_um[0]) * (core_um[3] - core_um[1])
    share = area / core_area
    checks.item("outline/utilization", count > 0 and abs(share - UTILIZATION) <= UTILIZATION_ROOM,
                f"{area:.0f} um2 of {count} synthesized cells and macros in {core_area:.0f} um2 of core, {100 * share:.1f}% "
                f"(wanted {100 * UTILIZATION:g}% within {100 * UTILIZATION_ROOM:g} point)")


# MACROS
def pin_sides(inst, dbu):
    """The macro's edges that carry signal pins, as 'west' and 'east'."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() <= box.xMin() + dbu:
            sides.add("west")
        if pin.xMax() >= box.xMax() - dbu:
            sides.add("east")
    return sides


def client_of(inst):
    match = re.search(r"g_client\[(\d+)\]", plain(inst.getName()))
    return int(match[1]) if match else -1


def check_macros(checks, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    channel = max(float(settings.get("channel_min", CHANNEL_UM)), CHANNEL_UM) * dbu
    site = min(row.getSite().getWidth() for row in block.getRows())  # a narrower gap holds no cell
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {name: sum(inst.getMaster().getName() == name for inst in macros) for name in MACROS}
    checks.item("macros/count", counts == MACROS, ", ".join(f"{count} {name}" for name, count in counts.items()))

    unplaced = [plain(inst.getName()) for inst in macros if not inst.isPlaced()]
    checks.item("macros/placed", not unplaced, f"unplaced: {', '.join(unplaced[:4])}" if unplaced else f"{len(macros)} placed")

    turned = [f"{plain(inst.getName())} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    checks.item("macros/orientation", not turned, "; ".join(turned[:4]) if turned else "every macro in N or FN")

    rows = {"north": [], "south": []}
    loose = []
    for inst in macros:
        box = inst.getBBox()
        if box.yMax() == core.yMax():
            rows["north"].append(inst)
        elif box.yMin() == core.yMin():
            rows["south"].append(inst)
        else:
            loose.append(plain(inst.getName()))
    checks.item("macros/flush", not loose, f"not flush with the north or south core edge: {', '.join(loose[:4])}" if loose
                else f"{len(rows['north'])} in the north row, {len(rows['south'])} in the south row")

    misplaced = [plain(inst.getName()) for row, clients in (("north", range(0, 4)), ("south", range(4, 8)))
                 for inst in rows[row] if client_of(inst) not in clients]
    order = []
    for row, insts in rows.items():
        clients = [client_of(inst) for inst in sorted(insts, key=lambda inst: inst.getBBox().xMin())]
        if clients != sorted(clients):
            order.append(f"{row} row runs {clients}")
    checks.item("macros/clients", not misplaced and not order,
                "; ".join([f"in the wrong row: {', '.join(misplaced[:4])}"] * bool(misplaced) + order) or
                "clients 0 to 3 north and 4 to 7 south, west to east")

    narrow = []
    for row, insts in rows.items():
        insts = sorted(insts, key=lambda inst: inst.getBBox().xMin())
        edges = [("core", core.xMin(), {"east"})] + [(plain(inst.getName()), inst, pin_sides(inst, dbu)) for inst in insts] + [("core", core.xMax(), {"west"})]
        for (left, left_item, left_pins), (right, right_item, right_pins) in zip(edges, edges[1:]):
            start = left_item if isinstance(left_item, int) else left_item.getBBox().xMax()
            end = right_item if isinstance(right_item, int) else right_item.getBBox().xMin()
            gap = end - start
            pins = "east" in left_pins and left != "core" or "west" in right_pins and right != "core"
            between = left != "core" and right != "core"
            if gap < 0 or pins and gap < channel or between and not pins and site <= gap < channel:
                narrow.append(f"{left} to {right} {um(gap, dbu):g} um" + (" across pins" if pins else ""))
    checks.item("macros/channels", not narrow, "; ".join(narrow[:4]) if narrow else
                f"every pin edge faces at least {um(channel, dbu):g} um, and gaps between macros are closed or as wide")


# PINS
def expected_side(name):
    base, _, rest = name.partition("[")
    bit = int(rest.rstrip("]")) if rest else 0
    if base.startswith("client_"):
        client = bit // CLIENT_BITS.get(base, 1)
        return "west", client
    if base.startswith("odu_"):
        return "east", None
    if base.startswith(NORTH_PORTS):
        return "north", None
    return None, None


def side_of(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.yMin() <= die.yMin():
        sides.append("south")
    return sides[0] if len(sides) == 1 else None


def check_pins(checks, block):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    wrong, unknown, high = [], [], []
    supply_layers = set()
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= layers
            continue
        high += [f"{name} on {layer}" for layer in sorted(layers) if layer_number(layer) > TOP_SIGNAL_LAYER]
        side, client = expected_side(name)
        if side is None:
            unknown.append(name)
            continue
        box = bterm.getBBox()
        found = side_of(box, die) if bterm.getBPins() else None
        if found != side:
            wrong.append(f"{name} on {found or 'no edge'} (wanted {side})")
        elif client is not None and (client < 4) != ((box.yMin() + box.yMax()) / 2 > middle):
            wrong.append(f"{name} in the {'lower' if client < 4 else 'upper'} half (client {client})")
    checks.item("pins/known", not unknown, f"no side planned for {', '.join(unknown[:4])}" if unknown else "every port has a planned side")
    checks.item("pins/sides", not wrong, "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "") if wrong
                else "clients west (0 to 3 upper, 4 to 7 lower), framer east, fabric, clocks, resets and test north")
    checks.item("pins/layers", not high, "; ".join(high[:4]) if high else f"every signal pin on M{TOP_SIGNAL_LAYER} or below")
    checks.item("pins/supply", supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'} (wanted {SUPPLY_PIN_LAYER})")


# ROUTING LAYERS
def check_layers(checks, block):
    wrong = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                name = layer.getName()
                if not supply and layer_number(name) > TOP_SIGNAL_LAYER:
                    wrong.append(f"{plain(net.getName())} on {name}")
                    break
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > TOP_SIGNAL_LAYER:
                wrong.append(f"{plain(net.getName())} on {layer.getName()}")
                break
    checks.item("layers/signals", not wrong, "; ".join(wrong[:4]) if wrong else
                f"no signal wire above M{TOP_SIGNAL_LAYER}, so {' and '.join(sorted(SUPPLY_LAYERS))} carry supply only")


# SCAN CHAINS
def is_flop(master):
    return master.getName().startswith(("DFF", "SDF"))


def scan_loads(net, seen):
    """The scan inputs and output ports that a net reaches, through buffers, inverters and lockup latches."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI" and master.startswith("SDF"):
            found.append(iterm)
        elif master.startswith(PASS_THROUGH) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += scan_loads(out.getNet(), seen)
    return found


def trace_chain(block, start):
    """The flops of one chain, from its scan_in port to the scan_out port it ends on."""
    flops, seen = [], set()
    net = start.getNet()
    while net is not None:
        loads = scan_loads(net, seen)
        if len(loads) != 1:
            names = [plain(load.getName() if isinstance(load, odb.dbBTerm) else load.getInst().getName()) for load in loads]
            return flops, None, f"{len(loads)} scan loads after {flops[-1] if flops else plain(start.getName())}: {', '.join(names[:3]) or 'none'}"
        load = loads[0]
        if isinstance(load, odb.dbBTerm):
            return flops, plain(load.getName()), None
        inst = load.getInst()
        if plain(inst.getName()) in flops:
            return flops, None, f"loops back to {plain(inst.getName())}"
        flops.append(plain(inst.getName()))
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        net = outputs[0].getNet() if outputs else None
    return flops, None, f"ends unconnected after {flops[-1] if flops else plain(start.getName())}"


def check_scan(checks, block):
    starts = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")), key=lambda bterm: plain(bterm.getName()))
    checks.item("scan/ports", len(starts) == SCAN_CHAINS, f"{len(starts)} scan_in ports (wanted {SCAN_CHAINS})")
    chains, broken = {}, []
    for start in starts:
        name = plain(start.getName())
        if start.getNet() is None:
            broken.append(f"{name} drives nothing")
            continue
        flops, end, problem = trace_chain(block, start)
        if problem:
            broken.append(f"{name}: {problem}")
        elif end != name.replace("scan_in", "scan_out"):
            broken.append(f"{name} ends on {end}")
        chains[name] = flops
    checks.item("scan/stitched", not broken and len(chains) == SCAN_CHAINS, "; ".join(broken[:3]) if broken else
                f"{len(chains)} chains from scan_in to scan_out")

    lengths = [len(flops) for flops in chains.values()]
    shortest, longest = min(lengths, default=0), max(lengths, default=0)
    even = shortest > 0 and longest <= shortest * (1 + CHAIN_SPREAD)
    checks.item("scan/balance", even and not broken, f"{shortest} to {longest} flops (within {100 * CHAIN_SPREAD:g}%)")

    chained = {name for flops in chains.values() for name in flops}
    flops = [plain(inst.getName()) for inst in block.getInsts() if is_flop(inst.getMaster())]
    synchronizers = [name for name in flops if "sync_stage" in name]
    left = [name for name in flops if "sync_stage" not in name and name not in chained]
    on_chain = sorted(set(synchronizers) & chained)
    checks.item("scan/coverage", not left and chains != {}, f"{len(left)} flops on no chain: {', '.join(left[:3])}" if left
                else f"{len(chained)} flops chained, {len(synchronizers)} synchronizer stages left off")
    checks.item("scan/synchronizers", not on_chain, f"on a chain: {', '.join(on_chain[:3])}" if on_chain else "no synchronizer stage on a chain")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed database")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--setup", type=Path, default=Path("flow/gfpm/setup.tcl"))
    parser.add_argument("--netlist", type=Path, default=Path("build/gfpm/1_synth.v"))
    args = parser.parse_args()

    checks = Checks()
    for path in (args.odb, args.setup):
        if not path.exists():
            checks.item("inputs", False, f"{path} is missing")
    if checks.failed:
        print(f"floorplan: {checks.passed} passed, {len(checks.failed)} failed")
        return 1

    settings = read_settings(args.setup)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()

    check_settings(checks, settings)
    check_outline(checks, block, settings, args.netlist, db)
    check_macros(checks, block, settings)
    check_pins(checks, block)
    check_layers(checks, block)
    check_scan(checks, block)

    print(f"floorplan: {checks.passed} passed, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
