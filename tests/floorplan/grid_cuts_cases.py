# Grid cut check on the power grid with planted faults
#
# Reads the power-grid database, checks that its cuts pass, then adds in
# memory one via of each fault that the check names and checks again: each
# planted fault must be found at its place, and nothing else.
# Usage: openroad -python grid_cuts_cases.py 3_pdn.odb

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grid_cuts  # noqa: E402


def fail(message):
    print(f"FAIL  grid cut cases: {message}", flush=True)
    sys.exit(1)


def strap_of(block, net_name, layer_name, x, y):
    for swire in block.findNet(net_name).getSWires():
        for sbox in swire.getWires():
            if (not sbox.isVia() and sbox.getTechLayer().getName() == layer_name
                    and sbox.xMin() <= x <= sbox.xMax() and sbox.yMin() <= y <= sbox.yMax()):
                return swire, sbox
    return None, None


def lowest_strap(block, net_name):
    straps = [(sbox.yMin(), sbox.xMin(), sbox) for swire in block.findNet(net_name).getSWires()
              for sbox in swire.getWires()
              if not sbox.isVia() and sbox.getTechLayer().getName() == "M9"]
    if not straps:
        fail(f"{net_name} has no M9 strap")
    return min(straps, key=lambda item: (item[0], item[1]))[2]


def plant(block, net_name, via_name, x, y):
    via = block.getDataBase().getTech().findVia(via_name)
    if via is None:
        fail(f"no via {via_name}")
    swire = list(block.findNet(net_name).getSWires())[0]
    odb.dbSBox_create(swire, via, x, y, "STRIPE")


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        fail("usage: grid_cuts_cases.py 3_pdn.odb (file missing)")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
        fail(f"cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    checked, faults = grid_cuts.check(block)
    if faults or checked == 0:
        fail(f"the grid as built: {checked} landing shapes, {len(faults)} faults")
    print(f"PASS  grid as built: {checked} landing shapes, no fault", flush=True)

    # A V8 square 11 nm past the start of the lowest VSS strap, on its M8 strap
    strap = lowest_strap(block, "VSS")
    overhang_x = (strap.xMin() + strap.xMax()) // 2
    overhang_y = strap.yMin() + round(0.009 * dbu)
    if strap_of(block, "VSS", "M8", overhang_x, overhang_y)[1] is None:
        fail("no VSS M8 strap under the lowest VSS M9 strap's end")
    plant(block, "VSS", "VIA89", overhang_x, overhang_y)

    # A V3 at the east end of the M3 pad of a VDD stack, 10 nm north of it:
    # neither pad shape holds the other
    pad = None
    for swire in block.findNet("VDD").getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                cut, metals = grid_cuts.via_shapes(sbox)
                if cut == "V3":
                    pad = dict(metals)["M3"]
                    break
        if pad:
            break
    if pad is None:
        fail("no VDD V3 in the grid")
    uneven_x = pad[2] - round(0.005 * dbu)
    uneven_y = (pad[1] + pad[3]) // 2 + round(0.01 * dbu)
    plant(block, "VDD", "VIA34", uneven_x, uneven_y)

    # A V1 in the middle of a row, on no rail
    rail_swire, rail = None, None
    for swire in block.findNet("VDD").getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == "M1":
                rail = sbox
                break
        if rail:
            break
    if rail is None:
        fail("no VDD M1 rail")
    open_x, open_y = (rail.xMin() + rail.xMax()) // 2, rail.yMin() + round(0.135 * dbu)
    plant(block, "VDD", "VIA12", open_x, open_y)

    expected = {
        ("VSS", "V8", "M9", "overhang"): (overhang_x, overhang_y),
        ("VDD", "V3", "M3", "uneven pad"): (uneven_x, uneven_y),
        ("VDD", "V1", "M1", "lands on nothing"): (open_x, open_y),
        ("VDD", "V1", "M2", "lands on nothing"): (open_x, open_y),
    }
    _, faults = grid_cuts.check(block)
    found = set()
    near = round(0.5 * dbu)
    for fault in faults:
        net, cut, layer, kind, shape = fault
        centre_x, centre_y = (shape[0] + shape[2]) // 2, (shape[1] + shape[3]) // 2
        place = expected.get((net, cut, layer, kind))
        if place is None or abs(centre_x - place[0]) > near or abs(centre_y - place[1]) > near:
            # The planted V3's M4 shape and the stack's shapes around it may
            # be named too; anything else is a false fault.
            if not (net == "VDD" and abs(centre_x - uneven_x) <= near and abs(centre_y - uneven_y) <= near):
                fail(f"unexpected fault: {grid_cuts.describe(fault, dbu)}")
        else:
            found.add((net, cut, layer, kind))
        print(f"      found: {grid_cuts.describe(fault, dbu)}", flush=True)
    missed = sorted(set(expected) - found)
    if missed:
        fail(f"planted faults not found: {missed}")
    print(f"PASS  grid cut cases: {len(expected)} planted faults found, {len(faults)} faults in all", flush=True)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  grid cut cases could not run: {error}", flush=True)
    sys.exit(2)
