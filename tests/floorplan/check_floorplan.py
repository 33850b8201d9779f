# Floorplan and scan check

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grid_cuts  # noqa: E402

TARGET_UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
NOTCH_WIDTH_SHARE = 0.4
NOTCH_HEIGHT_SHARE = 0.5
ASPECT_RATIO = 1.5
CHANNEL_UM = 10.0
HALO_UM = 2.0
WEST_LAYERS = {"M4", "M6"}
SOUTH_LAYERS = {"M5", "M7"}
CORE_CHAINS = 8
SLVT_LIMIT_PCT = 25.0
SLVT_AIM_PCT = 15.0

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def load(path):
    print(f"Reading {path}", flush=True)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def notch_of(block):
    blockages = list(block.getBlockages())
    if len(blockages) != 1:
        raise RuntimeError(f"expected one placement blockage for the notch, found {len(blockages)}")
    box = blockages[0].getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wire_boxes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None:
                yield layer, (min(last[0], point[0]), min(last[1], point[1]),
                              max(last[0], point[0]), max(last[1], point[1]))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            if last is not None:
                yield layer, (last[0], last[1], last[0], last[1])


def signal_wires(block):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        yield net, net.getWire()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def l_area(block, notch):
    die = block.getDieArea()
    return die.dx() * die.dy() - (notch[2] - notch[0]) * (notch[3] - notch[1])


def instance_area(block, physical_only=True):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not physical_only and master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        area += master.getWidth() * master.getHeight()
    return area


def check_outline(block, notch, dbu):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    aspect = width / height
    report("outline aspect", abs(aspect - ASPECT_RATIO) < 0.01,
           f"die {width / dbu:.3f} x {height / dbu:.3f} um, {aspect:.3f}:1")
    at_corner = notch[2] == die.xMax() and notch[3] == die.yMax()
    width_share = (notch[2] - notch[0]) / width
    height_share = (notch[3] - notch[1]) / height
    report("notch at the northeast corner",
           at_corner and abs(width_share - NOTCH_WIDTH_SHARE) < 0.01
           and abs(height_share - NOTCH_HEIGHT_SHARE) < 0.01,
           f"{width_share:.1%} of the width, {height_share:.1%} of the height")


def check_utilization(floorplan, notch, dbu):
    used = instance_area(floorplan, physical_only=False)
    area = l_area(floorplan, notch)
    utilization = 100.0 * used / area
    report("utilization of the L at the floorplan",
           abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f} % ({used / dbu ** 2:.0f} um2 of instances in {area / dbu ** 2:.0f} um2)")


def check_keep_out(block, notch, dbu):
    cells = [plain(inst.getName()) for inst in block.getInsts()
             if inst.isPlaced() and overlaps(rect(inst.getBBox()), notch)]
    report("no cell in the notch", not cells, f"{len(cells)} found {cells[:3]}")

    rows = [row.getName() for row in block.getRows() if overlaps(rect(row.getBBox()), notch)]
    report("no row in the notch", not rows, f"{len(rows)} found")

    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shape = rect(box)
                on_top = shape[3] >= die.yMax() and shape[2] > notch[0]
                on_east = shape[2] >= die.xMax() and shape[3] > notch[1]
                if overlaps(shape, notch) or on_top or on_east:
                    pins.append(bterm.getName())
    report("no pin in the notch or on its edges", not pins, f"{len(pins)} found {pins[:3]}")

    wires = []
    for net, wire in signal_wires(block):
        if any(overlaps(box, notch) or (box[0] == box[2] and box[1] == box[3]
                                        and notch[0] < box[0] < notch[2] and notch[1] < box[1] < notch[3])
               for _, box in wire_boxes(wire)):
            wires.append(net.getName())
    report("no signal wire in the notch", not wires, f"{len(wires)} nets found")

    # The rail of the last row below the notch may reach 0.054 um into it
    inner = (notch[0], notch[1] + int(0.054 * dbu), notch[2], notch[3])
    straps = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and overlaps(rect(box), inner):
                    straps += 1
    report("no supply strap in the notch", straps == 0, f"{straps} shapes found")

    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        shape = rect(box)
        if shape[0] <= notch[0] and shape[2] >= notch[2] and shape[3] >= notch[3] \
                and shape[1] - notch[1] <= dbu * 0.1:
            covered.add(box.getTechLayer().getName())
    wanted = {f"M{level}" for level in range(1, 10)}
    report("routing obstruction over the notch on M1 to M9", wanted <= covered,
           f"missing on {sorted(wanted - covered)}" if wanted - covered else "M1 to M9")


def port_groups(block):
    groups = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith(("xs_", "mf_")):
            groups.setdefault("south", []).append(bterm)
        elif name.startswith("reg_"):
            groups.setdefault("register", []).append(bterm)
        elif name.startswith("rst_"):
            groups.setdefault("resets", []).append(bterm)
        elif name.startswith("scan_") or name == "test_mode":
            groups.setdefault("scan", []).append(bterm)
        elif name.startswith("clk_"):
            groups.setdefault("clocks", []).append(bterm)
        elif name.startswith("ing_"):
            groups.setdefault("ingest", []).append(bterm)
        else:
            groups.setdefault("unknown", []).append(bterm)
    return groups


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def expected_south_order():
    order = []
    for lane in range(32):
        order += [f"xs_data[{8 * lane + bit}]" for bit in range(8)]
        order += [f"xs_keep[{lane}]", f"xs_end[{lane}]"]
    order += ["xs_page_end", "xs_valid", "xs_ready"]
    order += [f"mf_data[{bit}]" for bit in range(64)]
    order += [f"mf_count[{bit}]" for bit in range(7)]
    order += ["mf_page_end", "mf_valid", "mf_ready"]
    return order


def check_pins(block, dbu):
    die = block.getDieArea()
    groups = port_groups(block)
    report("every port belongs to an interface", "unknown" not in groups,
           f"{[b.getName() for b in groups.get('unknown', [])]}")

    unplaced = [b.getName() for b in block.getBTerms()
                if pin_box(b) is None and b.getSigType() not in ("POWER", "GROUND")]
    report("every port has a pin", not unplaced, f"{len(unplaced)} without {unplaced[:3]}")
    if unplaced:
        return

    west_order = ["register", "resets", "scan", "clocks", "ingest"]
    misplaced = []
    spans = {}
    for group in west_order:
        for bterm in groups.get(group, []):
            box = pin_box(bterm)
            if box.xMin() != die.xMin() or box.getTechLayer().getName() not in WEST_LAYERS:
                misplaced.append(bterm.getName())
        ys = [pin_box(b).yMin() for b in groups.get(group, [])]
        spans[group] = (min(ys), max(ys))
    for bterm in groups.get("south", []):
        box = pin_box(bterm)
        if box.yMin() != die.yMin() or box.getTechLayer().getName() not in SOUTH_LAYERS:
            misplaced.append(bterm.getName())
    report("pin sides and layers", not misplaced,
           f"{len(misplaced)} off their edge or layer {misplaced[:3]}")

    ordered = all(spans[a][1] < spans[b][0] for a, b in zip(west_order, west_order[1:]))
    report("west pins south to north: register, resets, scan, clocks, ingest", ordered,
           ", ".join(f"{g} {spans[g][0] / dbu:.1f}-{spans[g][1] / dbu:.1f}" for g in west_order))

    middle = (die.yMin() + die.yMax()) / 2
    clock_offset = max(abs(y - middle) for y in spans["clocks"]) / die.dy()
    report("clocks near mid-height", clock_offset < 0.05, f"within {clock_offset:.1%} of the height")

    south = sorted(groups.get("south", []), key=lambda b: pin_box(b).xMin())
    actual = [b.getName() for b in south]
    expected = expected_south_order()
    first_difference = next((i for i, (a, e) in enumerate(zip(actual, expected)) if a != e), None)
    report("south pin order", actual == expected,
           f"{len(actual)} pins" if actual == expected else
           f"differs at position {first_difference}: {actual[first_difference:first_difference + 2]}")

    row_end = max((rect(inst.getBBox())[2] for inst in block.getInsts()
                   if inst.getMaster().isBlock() and inst.getBBox().yMin() <= block.getCoreArea().yMin()),
                  default=die.xMin())
    first_pin = min(pin_box(b).xMin() for b in south)
    report("south pins east of the buffer row", first_pin > row_end,
           f"first pin at {first_pin / dbu:.2f} um, row ends at {row_end / dbu:.2f} um")


def check_macros(block, notch, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro count", len(macros) >= 14, f"{len(macros)} macros")

    wrong = [plain(m.getName()) for m in macros if m.getOrient() not in ("R0", "MY")]
    report("macro orientation R0 or MY", not wrong, f"{len(wrong)} wrong {wrong[:2]}")

    core = rect(block.getCoreArea())
    grid = block.getDataBase().getTech().getManufacturingGrid()
    halo = int(HALO_UM * dbu)
    channel = int(CHANNEL_UM * dbu)
    misfits = []
    boxes = {plain(m.getName()): rect(m.getBBox()) for m in macros}
    for macro in macros:
        name = plain(macro.getName())
        box = boxes[name]
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            misfits.append(f"{name} is not fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            misfits.append(f"{name} leaves the core")
        if overlaps(box, notch):
            misfits.append(f"{name} overlaps the notch")
        if box[0] % grid or box[1] % grid:
            misfits.append(f"{name} is off the manufacturing grid")
        site_width = next(iter(block.getRows())).getSite().getWidth()
        if (box[0] - core[0]) % site_width:
            misfits.append(f"{name} is off the site grid")
        for other, other_box in boxes.items():
            gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
            if other != name and gap < 2 * halo:
                misfits.append(f"{name} is within two halos of {other}")
        if macro.getOrient() == "R0":
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        if front[0] < core[0] or front[2] > core[2] or overlaps(front, notch):
            misfits.append(f"{name} has no channel before its pins")
        for other, other_box in boxes.items():
            if other != name and overlaps(front, other_box):
                misfits.append(f"{name} has {other} in its pin channel")
    report("macro fit, halos and pin channels", not misfits,
           f"{len(misfits)} problems {misfits[:3]}")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


# A link may pass through buffers and the kit's delay cells (HB*), which the
# hold repair puts on scan links; an inverter or any other cell breaks it.
LINK_CELLS = ("BUF", "HB")


def traces_to(net, target):
    for _ in range(32):
        if net is None or target is None:
            return False
        if net.getName() == target.getName():
            return True
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith(LINK_CELLS):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("chain "):
                _, index, clock, length, scan_in, scan_out = line.split()
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "in": scan_in, "out": scan_out, "flops": []})
            else:
                chains[-1]["flops"].append(plain(line))
    return chains


def check_chains(block, path):
    chains = read_chains(path)
    clocks = [chain["clock"] for chain in chains]
    expected = ["clk_core"] * CORE_CHAINS + ["clk_reg"]
    report("nine chains, 0 to 7 on clk_core and 8 on clk_reg", clocks == expected, f"{clocks}")

    lengths = [chain["length"] for chain in chains[:CORE_CHAINS]]
    report("core chains balanced", lengths and max(lengths) - min(lengths) <= 3,
           f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    scan_flops = {name for name, inst in instances.items() if inst.getMaster().getName().startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    report("every scan flop in exactly one chain",
           sorted(listed) == sorted(scan_flops),
           f"{len(listed)} listed, {len(scan_flops)} scan flops in the design")

    broken = []
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            broken.append(f"chain {chain['index']} length")
        previous = block.findBTerm(chain["in"])
        previous_net = previous.getNet() if previous else None
        for name in chain["flops"]:
            flop = instances.get(name)
            if flop is None:
                broken.append(f"{name} missing")
                break
            if clock_root(flop.findITerm("CLK")) != chain["clock"]:
                broken.append(f"{name} is not on {chain['clock']}")
            if not traces_to(flop.findITerm("SI").getNet(), previous_net):
                broken.append(f"{name} is not fed by its predecessor")
            previous_net = flop.findITerm("QN").getNet()
        if not traces_to(block.findBTerm(chain["out"]).getNet(), previous_net):
            broken.append(f"{chain['out']} is not driven by the last stage")
        for position, name in enumerate(chain["flops"]):
            match = re.match(r"(.*synchronizer[^.]*)\.stages\[(\d+)\]", name)
            if not match or int(match.group(2)) != 0:
                continue
            following = chain["flops"][position + 1] if position + 1 < len(chain["flops"]) else None
            if following is None or not following.startswith(f"{match.group(1)}.stages[1]"):
                broken.append(f"chain {chain['index']} leaves {name} for {following}")
    report("chains stitched within one clock domain", not broken, f"{len(broken)} problems {broken[:3]}")


def check_slvt(block):
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    report(f"SLVT share at most {SLVT_LIMIT_PCT:.0f} %", bool(cells) and share <= SLVT_LIMIT_PCT,
           f"{slvt} of {len(cells)} cells ({share:.2f} %), aim under {SLVT_AIM_PCT:.0f} %")


def check_layers(block, config_path):
    settings = {}
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S*)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    levels = [int(layer[1:]) if re.fullmatch(r"M\d", layer) else 0 for layer in (low, high)]
    report("routing layers M1 to M7 in the settings",
           high == "M7" and 1 <= levels[0] <= 7,
           f"MIN_ROUTING_LAYER {low or 'unset'}, MAX_ROUTING_LAYER {high or 'unset'}")

    high_pins = [b.getName() for b in block.getBTerms()
                 if b.getSigType() not in ("POWER", "GROUND") and pin_box(b) is not None
                 and pin_box(b).getTechLayer().getRoutingLevel() > 7]
    report("no signal pin above M7", not high_pins, f"{len(high_pins)} found")

    high_wires = [net.getName() for net, wire in signal_wires(block)
                  if any(layer is not None and layer.getRoutingLevel() > 7 for layer, _ in wire_boxes(wire))]
    report("no signal wire above M7", not high_wires, f"{len(high_wires)} nets found")


def check_grid_cuts(block, dbu):
    checked, faults = grid_cuts.check(block)
    detail = f"{checked} landing shapes of VDD and VSS vias, {len(faults)} off their net's metal"
    for fault in faults[:5]:
        detail += "\n      " + grid_cuts.describe(fault, dbu)
    report("grid cuts land on metal of their net", checked > 0 and not faults, detail)


def main():
    if len(sys.argv) != 5:
        print("usage: check_floorplan.py PLACED.odb FLOORPLAN.odb config.mk scan_chains.txt")
        sys.exit(2)
    placed_path, floorplan_path, config_path, chains_path = sys.argv[1:]
    missing = [path for path in sys.argv[1:] if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  missing input: {', '.join(missing)}")
        sys.exit(2)
    placed = load(placed_path)
    floorplan = load(floorplan_path)
    dbu = placed.getDbUnitsPerMicron()
    notch = notch_of(placed)

    check_outline(placed, notch, dbu)
    check_utilization(floorplan, notch_of(floorplan), dbu)
    check_keep_out(placed, notch, dbu)
    check_pins(placed, dbu)
    check_macros(placed, notch, dbu)
    check_chains(placed, chains_path)
    check_layers(placed, config_path)
    check_slvt(placed)
    check_grid_cuts(placed, dbu)

    if failures:
        print(f"{len(failures)} checks failed: {', '.join(failures)}")
        sys.exit(1)
    print("All floorplan and scan checks passed.")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  the check could not run: {error}")
    sys.exit(2)
