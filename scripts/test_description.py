import argparse
import json
import re
import sys
from pathlib import Path

import odb

GENERATOR = "scripts/test_description.py"
SCAN_FLOP = "SDFH"
LOCKUP = "DLL"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)

# BIST_FAIL carries the three macros of a client in this order, from bit 3c up (gfpm_mbist)
FAIL_ORDER = ("u_buffer.u_sram_hi.u_macro", "u_buffer.u_sram_lo.u_macro", "u_desc_queue.u_sram.u_macro")

BIST_REGISTERS = {
    "BIST_CONTROL": ("WO", "bit 0 START: writing 1 starts March C- on every macro"),
    "BIST_STATUS": ("RO", "bit 0 DONE, bit 1 BUSY, bit 2 FAIL (some bit of BIST_FAIL set)"),
    "BIST_FAIL": ("RO", "bits {top}:0, one fail flag a macro (memory test map)"),
    "BIST_CYCLES": ("RO", "bits 15:0, core cycles from start to done of the last run"),
}

PORT_USE = {
    "test_mode": "scan test, tied low in functional use",
    "scan_en": "scan shift enable, tied low in functional use",
    "scan_in": "input of chain {index}",
    "scan_out": "output of chain {index}",
}

MODES = [
    ("functional", 0, 0, "core_clk 0.889 ns, hclk 2.0 ns, asynchronous"),
    ("scan shift", 1, 1, "both clocks 5.0 ns from one tester clock, in phase"),
    ("scan capture", 1, 0, "both clocks 5.0 ns, in phase"),
    ("memory BIST", 0, 0, "core_clk 0.889 ns, started by a write to BIST_CONTROL"),
]

DEF_ORIENTATIONS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}


def plain(name):
    """OpenROAD keeps bus brackets escaped in names read from Verilog."""
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"test description: {message}")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# SCAN CHAINS
def next_stage(net):
    """Scan cells and output ports that a net reaches through buffers and inverters,
    each with the number of inversions on the way."""
    cells = []
    ports = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        net, inversions = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append((plain(bterm.getName()), inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith(SCAN_FLOP) and pin == "SI") or (master.startswith(LOCKUP) and pin == "D"):
                cells.append((inst, inversions))
            elif master.startswith(BUFFERS):
                stack.append((output_net(inst), inversions))
            elif master.startswith(INVERTERS):
                stack.append((output_net(inst), inversions + 1))
    return cells, ports


def trace_chain(block, scan_in, scan_out):
    """Flops and lockup latches of one chain in shift order, and whether scan_out is the
    inverse of scan_in."""
    bterm = block.findBTerm(scan_in) or block.findBTerm(scan_in.replace("[", "\\[").replace("]", "\\]"))
    if bterm is None or bterm.getNet() is None:
        fail(f"{scan_in} is missing or unconnected in the database")
    net = bterm.getNet()
    flops = []
    lockups = []
    visited = set()
    inversions = 0
    while True:
        cells, ports = next_stage(net)
        ends = [entry for entry in ports if entry[0].startswith("scan_out")]
        if ends:
            if cells or len(ends) != 1 or ends[0][0] != scan_out:
                fail(f"the chain from {scan_in} ends on {[name for name, _ in ends]} after {len(flops)} flops, "
                     f"not on {scan_out} alone")
            return flops, lockups, (inversions + ends[0][1]) % 2 == 1
        if len(cells) != 1:
            fail(f"the chain from {scan_in} reaches {len(cells)} scan inputs after {len(flops)} flops")
        inst, through = cells[0]
        if inst.getId() in visited:
            fail(f"the chain from {scan_in} loops back to {plain(inst.getName())}")
        visited.add(inst.getId())
        inversions += through
        if inst.getMaster().getName().startswith(SCAN_FLOP):
            flops.append(plain(inst.getName()))
            inversions += 1  # SDFH drives the chain from QN
            net = inst.findITerm("QN").getNet()
        else:
            lockups.append(plain(inst.getName()))
            net = inst.findITerm("Q").getNet()


def check_chains(block, report):
    chains = []
    for entry in sorted(report, key=lambda item: item["chain"]):
        flops, lockups, inverting = trace_chain(block, entry["scan_in"], entry["scan_out"])
        if flops != entry["flops"]:
            position = next((i for i, (a, b) in enumerate(zip(flops, entry["flops"])) if a != b),
                            min(len(flops), len(entry["flops"])))
            fail(f"chain {entry['chain']} differs from the chain report at flop {position}: "
                 f"the database has {len(flops)} flops, the report {len(entry['flops'])}")
        if lockups != entry["lockups"]:
            fail(f"chain {entry['chain']} has lockup latches {lockups} in the database, {entry['lockups']} in the report")
        chains.append({**entry, "inverting": inverting})
    return chains


# PORTS
def pin_place(bterm, die, dbu):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"port {plain(bterm.getName())} has no pin shape")
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    edge = min(distances, key=distances.get)
    return edge, box.getTechLayer().getName(), x / dbu, y / dbu


def port_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, -1)


def test_ports(block, dbu):
    die = block.getDieArea()
    ports = []
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        base, index = port_key(name)
        if base not in PORT_USE:
            continue
        edge, layer, x, y = pin_place(bterm, die, dbu)
        use = PORT_USE[base].format(index=index)
        ports.append((port_key(name), name, bterm.getIoType().lower(), edge, layer, x, y, use))
    for base in PORT_USE:
        if not any(entry[0][0] == base for entry in ports):
            fail(f"the database has no port {base}")
    return [entry[1:] for entry in sorted(ports, key=lambda entry: (list(PORT_USE).index(entry[0][0]), entry[0][1]))]


# REGISTERS
def bist_offsets(registers_rtl):
    """Byte offsets of the BIST registers. The global registers take the first words of the
    map, one word for each register number of the RTL."""
    text = registers_rtl.read_text()
    numbers = {name: int(value) for name, value in
               re.findall(r"localparam\s+logic\s+\[2:0\]\s+GLOBAL_(\w+)\s*=\s*3'd(\d+)\s*;", text)}
    missing = [name for name in BIST_REGISTERS if name not in numbers]
    if missing:
        fail(f"{registers_rtl} defines no register number for {', '.join(missing)}")
    return {name: 4 * numbers[name] for name in BIST_REGISTERS}


# MACROS
def macro_map(block, dbu):
    controllers = set()
    for inst in block.getInsts():
        match = re.match(r"(g_client\[\d+\]\.u_mbist)\.", plain(inst.getName()))
        if match:
            controllers.add(match[1])

    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = plain(inst.getName())
        match = re.fullmatch(r"g_client\[(\d+)\]\.(.+)", name)
        if not match or match[2] not in FAIL_ORDER:
            fail(f"macro {name} follows no rule of the BIST_FAIL map")
        client = int(match[1])
        controller = f"g_client[{client}].u_mbist"
        if controller not in controllers:
            fail(f"macro {name} has no controller {controller} in the database")
        if not inst.isPlaced():
            fail(f"macro {name} is not placed")
        box = inst.getBBox()
        macros.append({
            "bit": len(FAIL_ORDER) * client + FAIL_ORDER.index(match[2]),
            "instance": name,
            "master": inst.getMaster().getName(),
            "controller": controller,
            "x": box.xMin() / dbu,
            "y": box.yMin() / dbu,
            "width": box.getDX() / dbu,
            "height": box.getDY() / dbu,
            "orientation": DEF_ORIENTATIONS.get(inst.getOrient(), inst.getOrient()),
        })
    if not macros:
        fail("the database holds no macro")
    bits = sorted(macro["bit"] for macro in macros)
    if bits != list(range(len(macros))):
        fail(f"the macros give BIST_FAIL bits {bits}, not 0 to {len(macros) - 1} once each")
    return sorted(macros, key=lambda macro: macro["bit"])


# FILES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [header, *rows]]
    return lines


def pin_description(top, sources, ports, chains, offsets, macros):
    lengths = [chain["length"] for chain in chains]
    spread = 100 * (max(lengths) - min(lengths)) / max(lengths)
    lines = [f"Generated by {GENERATOR} from {sources}", "", f"Scan and BIST pins of {top}", ""]

    lines += ["TEST PORTS", ""]
    lines += table(["port", "direction", "edge", "layer", "x_um", "y_um", "use"],
                   [(name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}", use)
                    for name, direction, edge, layer, x, y, use in ports])

    lines += ["", "TEST MODES", ""]
    lines += table(["mode", "test_mode", "scan_en", "clocks"], MODES)
    lines += ["", "In test_mode the resets follow their pins, every macro's read data is replaced by its",
              "collar's write data register, and the clock gates are opened by scan_en."]

    lines += ["", "SCAN CHAINS", ""]
    lines += [f"{len(chains)} chains of {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)} "
              f"(spread {spread:.2f}%), traced in the database from scan_in to scan_out.",
              "Scan flops drive the chain from QN, so an inverting chain shifts out the inverse of its input.", ""]
    lines += table(["chain", "length", "hclk_flops", "lockups", "scan_in", "scan_out", "polarity", "first flop", "last flop"],
                   [(chain["chain"], chain["length"], chain["hclk_flops"], len(chain["lockups"]), chain["scan_in"],
                     chain["scan_out"], "inverting" if chain["inverting"] else "non-inverting",
                     chain["flops"][0], chain["flops"][-1]) for chain in chains])

    lines += ["", "BIST REGISTERS", "",
              "Memory BIST is controlled over AHB-Lite (hclk) with word transfers. A start is taken only",
              "with CLIENT_ENABLE clear and the block idle, and is otherwise answered with ERROR.", ""]
    top_bit = len(macros) - 1
    lines += table(["offset", "register", "access", "fields"],
                   [(f"0x{offsets[name]:03X}", name, access, fields.format(top=top_bit))
                    for name, (access, fields) in BIST_REGISTERS.items()])

    lines += ["", "BIST FAIL BITS", ""]
    lines += table(["BIST_FAIL bit", "macro", "controller"],
                   [(macro["bit"], macro["instance"], macro["controller"]) for macro in macros])
    return "\n".join(lines) + "\n"


def memory_map(top, sources, macros, offsets):
    lines = [f"Generated by {GENERATOR} from {sources}", "",
             f"Memory test map of {top}: {len(macros)} macros, fail flags in BIST_FAIL (0x{offsets['BIST_FAIL']:03X})",
             "x_um and y_um are the lower left corner of the placed macro, and the orientation is as DEF gives it.", ""]
    lines += table(["fail_bit", "instance", "master", "controller", "x_um", "y_um", "orientation", "width_um", "height_um"],
                   [(macro["bit"], macro["instance"], macro["master"], macro["controller"], f"{macro['x']:.3f}",
                     f"{macro['y']:.3f}", macro["orientation"], f"{macro['width']:.3f}", f"{macro['height']:.3f}")
                    for macro in macros])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan and BIST pin description and memory test map")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain report of the scan stitch (JSON)")
    parser.add_argument("--registers", required=True, type=Path, help="register RTL")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.odb, args.chains, args.registers):
        if not path.is_file():
            fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    top = block.getName()

    chains = check_chains(block, json.loads(args.chains.read_text()))
    ports = test_ports(block, dbu)
    scan_ins = [name for name, *_ in ports if name.startswith("scan_in")]
    if sorted(scan_ins) != sorted(chain["scan_in"] for chain in chains):
        fail(f"the database has {len(scan_ins)} scan_in ports for {len(chains)} chains")
    offsets = bist_offsets(args.registers)
    macros = macro_map(block, dbu)

    args.out.mkdir(parents=True, exist_ok=True)
    sources = f"{args.odb.name}, {args.chains.name} and {args.registers.name}"
    (args.out / f"{top}_test_pins.txt").write_text(pin_description(top, sources, ports, chains, offsets, macros))
    (args.out / f"{top}_memory_map.txt").write_text(memory_map(top, f"{args.odb.name}", macros, offsets))
    print(f"test description: {len(ports)} test ports, {len(chains)} chains, {len(macros)} macros "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
