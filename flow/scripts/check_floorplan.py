# Check of a placed dce database and of the flow settings

import fnmatch
import os
import re
import sys

import odb

MACRO_ORDER = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x128"]
UTILIZATION = (0.40, 0.50)
ASPECT = (1.8, 2.2)
CORE_UM = (257.04, 129.60)
DIE_AREA_MAX_UM2 = 35200.0
HALO_UM = 2.0
MIN_CHANNEL_UM = 5.0
SIDES = {
    "west": ["s_axis_*", "core_rst_n"],
    "east": ["m_axis_*"],
    "north": ["s_axil_*", "cfg_rst_n", "core_clk", "cfg_clk", "scan_*"],
}
CLOCKS = ["core_clk", "cfg_clk"]
CORE_CHAINS = 15
ROUTING_LAYERS = (2, 7)

failures = []
passed = 0


def judge(name, problems):
    global passed
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {len(problems)} problems")
        for problem in problems[:10]:
            print(f"  {problem}")
    else:
        passed += 1
        print(f"pass {name}")


def is_buffer(master_name):
    return re.match(r"(BUF|HB|INV|CKINV)", master_name) is not None


def loads_through_buffers(net):
    """Input pins reached from a net, seen through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += loads_through_buffers(output.getNet())
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net):
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    ports += ports_through_buffers(output.getNet())
    return ports


def source_port(net, clock=False):
    """The port behind a net, back through buffers, inverters and, for clocks, clock gates."""
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if clock and name.startswith("ICG"):
            return source_port(inst.findITerm("CLK").getNet(), clock)
        if is_buffer(name):
            return source_port(inst.findITerm("A").getNet(), clock)
    return None


def main(odb_path, config_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # utilization and shape
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    utilization = area / (core.dx() * core.dy())
    aspect = die.dx() / die.dy()
    print(f"utilization {utilization:.3f}, aspect {aspect:.2f}, {len(cells)} cells, {len(macros)} macros")
    problems = []
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        problems.append(f"utilization {utilization:.3f} outside {UTILIZATION}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        problems.append(f"die aspect {aspect:.2f} outside {ASPECT}")
    if (core.dx(), core.dy()) != tuple(round(side * um) for side in CORE_UM):
        problems.append(f"core {core.dx() / um} x {core.dy() / um} um, not {CORE_UM[0]} x {CORE_UM[1]}")
    die_area = die.dx() * die.dy() / um / um
    if die_area > DIE_AREA_MAX_UM2:
        problems.append(f"die {die_area:.0f} um2 over {DIE_AREA_MAX_UM2:.0f}")
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    problems += [f"{name} is not placed" for name in unplaced]
    judge("utilization", problems)

    # macros: kinds west to east, edges, orientation and shared pin channels
    problems = []
    if sorted(inst.getMaster().getName() for inst in macros) != sorted(
            [MACRO_ORDER[0]] * 8 + [MACRO_ORDER[1]] * 8 + [MACRO_ORDER[2]] * 4 + [MACRO_ORDER[3]] * 4):
        problems.append("the macros are not 8 hash banks, 8 history banks, 4 literal tables and 4 slot memories")
    tracks = block.findTrackGrid(db.getTech().findLayer("M4"))
    track_origin, _, track_step = tracks.getGridPatternY(0)
    for inst in macros:
        box = inst.getBBox()
        pin = next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL")
        pin_box = pin.getBBox()
        if ((pin_box.yMin() + pin_box.yMax()) // 2 - track_origin) % track_step:
            problems.append(f"{inst.getName()} has its pins off the M4 tracks")
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{inst.getName()} is {inst.getOrient()}, not R0 or MY")
        if abs(box.yMin() - core.yMin()) >= track_step and abs(box.yMax() - core.yMax()) >= track_step:
            problems.append(f"{inst.getName()} is not within one M4 track of the north or south core edge")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    for kind, later in zip(MACRO_ORDER, MACRO_ORDER[1:]):
        east = max((m.getBBox().xMax() for m in macros if m.getMaster().getName() == kind), default=0)
        west = min((m.getBBox().xMin() for m in macros if m.getMaster().getName() == later), default=0)
        if east > west:
            problems.append(f"{kind} reaches east of {later}")
    slots = [m for m in macros if m.getMaster().getName() == MACRO_ORDER[3]]
    if len({m.getBBox().yMin() for m in slots}) > 1:
        problems.append("the slot memories do not stand in one row")
    rows = {}
    for inst in macros:
        edge = "north" if abs(inst.getBBox().yMax() - core.yMax()) < track_step else "south"
        rows.setdefault((edge, inst.getMaster().getName()), []).append(inst)
    for (edge, kind), row in rows.items():
        row.sort(key=lambda inst: inst.getBBox().xMin())
        if kind == MACRO_ORDER[0] and row[0].getBBox().xMin() != core.xMin():
            problems.append(f"the {edge} hash row does not start at the west core edge")
        for left, right in zip(row, row[1:]):
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / um
            if left.getOrient() == "MY" and (right.getOrient() != "R0" or gap < MIN_CHANNEL_UM):
                problems.append(f"{left.getName()} faces no shared pin channel to its east")
            if left.getOrient() == "R0" and right.getOrient() != "MY":
                problems.append(f"{left.getName()} and {right.getName()} do not alternate R0 and MY")
    judge("macros", problems)

    # keep-outs around macros, and soft blockages over the pin channels
    problems = []
    halo = int(HALO_UM * um) - 1
    boxes = [(m.getBBox().xMin() - halo, m.getBBox().yMin() - halo, m.getBBox().xMax() + halo,
              m.getBBox().yMax() + halo, m.getName()) for m in macros]
    for inst in cells:
        box = inst.getBBox()
        for x0, y0, x1, y1, name in boxes:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                problems.append(f"{inst.getName()} lies within {HALO_UM} um of {name}")
    channels = sum(1 for row in rows.values() for inst in row if inst.getOrient() == "MY")
    soft = sum(1 for blockage in block.getBlockages() if blockage.isSoft())
    if soft < channels:
        problems.append(f"{soft} soft blockages for {channels} pin channels")
    judge("keep-outs", problems)

    # pin sides
    problems = []
    middle = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {"M7"}:
                problems.append(f"supply pin {name} is on {sorted(layers)}, not M7 alone")
            continue
        side = next((side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        pins = list(bterm.getBPins())
        if side is None or not pins:
            problems.append(f"{name} has no side or no pin")
            continue
        box = pins[0].getBBox()
        found = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(), "north": box.yMax() == die.yMax()}
        if not found[side]:
            problems.append(f"{name} is not on the {side} edge")
        if name in CLOCKS and abs((box.xMin() + box.xMax()) / 2 - middle) > 0.05 * die.dx():
            problems.append(f"{name} is not in the middle of the north edge")
    judge("pins", problems)

    # scan: flop swap, scan enable and chains
    problems = []
    flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in cells if re.match(r"DFFH", inst.getMaster().getName())]
    problems += [f"{name} is not a scan flop" for name in plain]
    for inst in flops:
        net = inst.findITerm("SE").getNet()
        if net is None or source_port(net) != "scan_en":
            problems.append(f"{inst.getName()}/SE is not driven from scan_en")
    seen = {}
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        while net is not None:
            if f"scan_out[{chain}]" in ports_through_buffers(net):
                break
            shifts = [iterm for iterm in loads_through_buffers(net) if iterm.getMTerm().getName() == "SI"]
            if len(shifts) != 1:
                problems.append(f"chain {chain} breaks after {length} flops ({len(shifts)} SI loads)")
                net = None
                break
            inst = shifts[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {chain} meets {inst.getName()} again")
                net = None
                break
            seen[inst.getName()] = chain
            clock = source_port(inst.findITerm("CLK").getNet(), clock=True)
            if clock != ("cfg_clk" if chain == CORE_CHAINS else "core_clk"):
                problems.append(f"chain {chain} holds {inst.getName()}, clocked from {clock}")
            length += 1
            net = inst.findITerm("QN").getNet()
        if net is None and not any(p.startswith(f"chain {chain} ") for p in problems):
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    problems += [f"{name} is on no chain" for name in missing]
    if max(lengths[:CORE_CHAINS]) - min(lengths[:CORE_CHAINS]) > 1:
        problems.append(f"core_clk chains are not balanced: {lengths[:CORE_CHAINS]}")
    print(f"scan: {len(flops)} flops, chain lengths {lengths}")
    judge("scan", problems)

    # routing layers and settings
    problems = []
    layers = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    if layers != ROUTING_LAYERS:
        problems.append(f"signal routing levels {layers}, not {ROUTING_LAYERS}")
    settings = open(config_path).read()
    for pattern, what in ((r"(?m)^export CORNER = WC$", "CORNER = WC"),
                          (r"(?m)^export DCE_DONT_USE_CELLS = .*DFFHQx4", "DFFHQx4 in the dont-use list"),
                          (r"(?m)^export SYNTH_ARGS = -noabc$", "SYNTH_ARGS = -noabc"),
                          (r"(?m)^export ADDER_MAP_FILE :=\s*$", "an empty ADDER_MAP_FILE")):
        if not re.search(pattern, settings):
            problems.append(f"{config_path} lacks {what}")
    judge("settings", problems)

    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: openroad -exit -python check_floorplan.py ODB CONFIG")
        sys.exit(2)
    missing = [path for path in sys.argv[1:] if not os.path.isfile(path)]
    if missing:
        print(f"check_floorplan could not run: {', '.join(missing)} missing")
        sys.exit(2)
    try:
        status = main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"check_floorplan could not run: {error!r}")
        status = 2
    sys.exit(status)
