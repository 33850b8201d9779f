# Landing metal of the supply grid's cuts
#
# Every via of VDD and VSS has a metal shape on the layer below its cut and
# on the layer above. Each such shape must lie on metal of its own net:
# - where it touches a wire of its net on that layer, or an SRAM supply pin,
#   it lies wholly on them ("overhang" otherwise: the M9 squares that stood
#   11 nm past a strap's end left 11 nm edges);
# - where it touches no wire, it is a pad of a stack, made only of the
#   shapes of the cuts above and below it; one of those shapes holds all the
#   others, so that the pad is a rectangle ("uneven pad" otherwise);
# - a shape with neither wire nor another cut's shape under it joins
#   nothing ("lands on nothing").

import collections

import odb

NETS = ("VDD", "VSS")
BIN = 2000  # database units of the look-up grid


def via_shapes(sbox):
    x, y = sbox.getViaXY()
    via = sbox.getBlockVia()
    boxes = via.getBoxes() if via is not None else sbox.getTechVia().getBoxes()
    cut = None
    metals = []
    for box in boxes:
        layer = box.getTechLayer()
        shape = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
        if layer.getType() == "CUT":
            cut = layer.getName()
        else:
            metals.append((layer.getName(), shape))
    return cut, metals


def _macro_pins(net):
    shapes = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        width = box.xMax() - box.xMin()
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            raise RuntimeError(f"SRAM {inst.getName()} has orientation {orient}")
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if orient == "R0":
                    x0, x1 = box.xMin() + geometry.xMin(), box.xMin() + geometry.xMax()
                else:
                    x0, x1 = box.xMin() + width - geometry.xMax(), box.xMin() + width - geometry.xMin()
                shapes.append((geometry.getTechLayer().getName(),
                               (x0, box.yMin() + geometry.yMin(), x1, box.yMin() + geometry.yMax())))
    return shapes


class _Index:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, shape, item):
        for bx in range(shape[0] // BIN, shape[2] // BIN + 1):
            for by in range(shape[1] // BIN, shape[3] // BIN + 1):
                self.bins[(bx, by)].append(item)

    def near(self, shape):
        found = {}
        for bx in range(shape[0] // BIN, shape[2] // BIN + 1):
            for by in range(shape[1] // BIN, shape[3] // BIN + 1):
                for item in self.bins.get((bx, by), ()):
                    found[id(item)] = item
        return found.values()


def _overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def _inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def _subtract(pieces, cover):
    left = []
    for r in pieces:
        if not _overlap(r, cover):
            left.append(r)
            continue
        if r[1] < cover[1]:
            left.append((r[0], r[1], r[2], cover[1]))
        if cover[3] < r[3]:
            left.append((r[0], cover[3], r[2], r[3]))
        y0, y1 = max(r[1], cover[1]), min(r[3], cover[3])
        if r[0] < cover[0]:
            left.append((r[0], y0, cover[0], y1))
        if cover[2] < r[2]:
            left.append((cover[2], y0, r[2], y1))
    return left


def check(block):
    """Return the count of landing shapes checked and a list of faults.

    Each fault is (net, cut layer, metal layer, kind, shape in database units).
    """
    checked = 0
    faults = []
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"no net {net_name}")
        wires = collections.defaultdict(_Index)
        landings = collections.defaultdict(_Index)
        vias = []
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    cut, metals = via_shapes(sbox)
                    if cut is None or len(metals) != 2:
                        raise RuntimeError(f"{net_name} via at {sbox.getViaXY()} has no cut or not two metals")
                    vias.append((cut, metals))
                    for layer, shape in metals:
                        landings[layer].add(shape, (cut, shape))
                else:
                    shape = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    wires[sbox.getTechLayer().getName()].add(shape, shape)
        for layer, shape in _macro_pins(net):
            wires[layer].add(shape, shape)
        if not vias:
            raise RuntimeError(f"{net_name} has no via")

        for cut, metals in vias:
            for layer, shape in metals:
                checked += 1
                touching = [w for w in wires[layer].near(shape) if _overlap(w, shape)]
                if touching:
                    left = [shape]
                    for wire in touching:
                        left = _subtract(left, wire)
                    if left:
                        faults.append((net_name, cut, layer, "overhang", shape))
                    continue
                pad = [shape] + [other for other_cut, other in landings[layer].near(shape)
                                 if other_cut != cut and _overlap(other, shape)]
                if len(pad) == 1:
                    faults.append((net_name, cut, layer, "lands on nothing", shape))
                elif not any(all(_inside(part, whole) for part in pad) for whole in pad):
                    faults.append((net_name, cut, layer, "uneven pad", shape))
    return checked, faults


def describe(fault, dbu):
    net, cut, layer, kind, shape = fault
    corners = ", ".join(f"{value / dbu:.3f}" for value in shape)
    return f"{net} {cut} on {layer}: {kind} at ({corners}) um"
