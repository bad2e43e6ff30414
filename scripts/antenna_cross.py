"""Antenna ratios of the top's nets that cross into a partition, with both sides' metal.

Run as: openroad -python -no_init -exit antenna_cross.py TOP.odb PARTITION.odb TECH.lef
        [--unbuffer INSTANCE]

The top's check_antennas reads the partition's abstract only: it counts the
top's metal and the gate area that the abstract's LEF gives a pin, not the
partition's wire behind that pin nor its gates. The merged layout holds both
sides together. For each top net that reaches a partition pin, this script
puts the top's wire and the partition's wire behind each pin it reaches
(moved to the top's coordinates by the partition instance's placement) into
one set of shapes, with every instance pin on both sides, and then, for each
metal from met1 to met5 in turn, takes the islands that the shapes up to
that metal form (wires on that metal and below, and vias whose upper layer
is that metal or below): the state of the net when that metal is etched.
For every island with metal of that layer it holds the side area of that
layer's wire over the gate area of the pins that the island reaches to the
technology LEF's ANTENNADIFFSIDEAREARATIO at the diffusion area of the
drivers and diodes that the island reaches. So a driver or a diode counts
only from the metal that joins it, and the partition's wire joins the top's
only from the layer of the partition pin.

What it does not model, plainly:
- A wire's side area is its two long sides: centre-line length times
  twice the thickness. Wire ends, via enclosures and the router's patch
  rectangles are left out; a non-default wire width is taken as the
  layer's default width when shapes are joined.
- Shapes are joined where their rectangles touch or overlap (a wire is its
  centre line widened by half the layer's width at both sides and ends); a
  via joins the wires and pins that hold its centre, on its lower and
  upper layers, and the vias stacked on the same point that share a layer
  with it.
- Vias' own cut areas and li1 wire are not held to a ratio; metals met1 to
  met5 are.
So a pass is not the kit's rule check. It exists to show the partitions'
share, which no other check in the flow sees.

--unbuffer INSTANCE takes a buffer out in memory before the check (its
input and output pins are joined into one pin with no gate and no
diffusion, so its two nets become one), for the self-test: without the
buffer at a far partition output, the check must fail.

With every layer in, each net's shapes must form one island; a net that
does not stops the check, since then its wire or a pin was not read right.

Prints one line per island over 80% of its limit and a summary; exits 1
when an island is over its limit or anything cannot be read.
"""
import re
import sys

import odb

METALS = ["met1", "met2", "met3", "met4", "met5"]
ORDER = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}


def read_tech(path):
    """Thickness and the diffusion side-area ratio PWL of each metal."""
    rules = {}
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None if len(words) > 1 and words[1] == layer else layer
            elif layer in METALS and words[:1] == ["THICKNESS"]:
                rules.setdefault(layer, {})["thickness"] = float(words[1])
            elif layer in METALS and words[:1] == ["ANTENNADIFFSIDEAREARATIO"] and "PWL" in words:
                points = re.findall(r"\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)", line)
                rules.setdefault(layer, {})["pwl"] = [(float(a), float(b)) for a, b in points]
    for metal in METALS:
        if "thickness" not in rules.get(metal, {}) or len(rules.get(metal, {}).get("pwl", [])) < 2:
            raise SystemExit(f"{path}: no thickness or ANTENNADIFFSIDEAREARATIO PWL for {metal}")
    return rules


def limit(pwl, diff):
    if diff <= pwl[0][0]:
        return pwl[0][1]
    for (x0, y0), (x1, y1) in zip(pwl, pwl[1:]):
        if diff <= x1:
            return y0 + (y1 - y0) * (diff - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = pwl[-2], pwl[-1]
    return y0 + (y1 - y0) * (diff - x0) / (x1 - x0)


def order_of(layer):
    order = ORDER.get(layer.getName())
    if order is None:
        raise SystemExit(f"layer {layer.getName()} is not one of li1 and met1 to met5")
    return order


class Shapes:
    """The shapes of one group of nets, in the top's coordinates.

    wires: (order, rect, side area um2); vias: (lower order, upper order, x, y);
    pins: (rects as (order, rect), gate um2, diffusion um2, label)."""

    def __init__(self):
        self.wires = []
        self.vias = []
        self.pins = []


def moved(transform, x, y):
    if transform is None:
        return x, y
    point = odb.Point(x, y)
    transform.apply(point)
    return point.x(), point.y()


def moved_rect(transform, x0, y0, x1, y1):
    ax, ay = moved(transform, x0, y0)
    bx, by = moved(transform, x1, y1)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def add_wire(shapes, net, rules, dbu, transform):
    """Decode a net's routed wire into wire segments and vias."""
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    prev = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            prev = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = moved(transform, point[0], point[1])
            if prev is not None and layer is not None and layer.getName() in ORDER:
                half = layer.getWidth() // 2
                rect = (min(x, prev[0]) - half, min(y, prev[1]) - half,
                        max(x, prev[0]) + half, max(y, prev[1]) + half)
                side = 0.0
                if layer.getName() in METALS:
                    length = (abs(x - prev[0]) + abs(y - prev[1])) / dbu
                    side = 2.0 * length * rules[layer.getName()]["thickness"]
                shapes.wires.append((order_of(layer), rect, side))
            prev = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if prev is None:
                raise SystemExit(f"net {net.getName()}: a via with no point before it")
            low, high = order_of(via.getBottomLayer()), order_of(via.getTopLayer())
            shapes.vias.append((min(low, high), max(low, high), prev[0], prev[1]))
            layer = via.getTopLayer()
        elif op == odb.dbWireDecoder.RECT:
            pass


def iterm_rects(iterm, transform):
    rects = []
    itr = odb.dbITermShapeItr()
    itr.begin(iterm)
    shape = odb.dbShape()
    while itr.next(shape):
        if shape.isVia():
            continue
        layer = shape.getTechLayer()
        if layer is None or layer.getName() not in ORDER:
            continue
        rects.append((ORDER[layer.getName()],
                      moved_rect(transform, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return rects


def pin_areas(iterm):
    """Gate and diffusion area of one instance pin from its master's LEF."""
    mterm = iterm.getMTerm()
    gate = 0.0
    model = mterm.getDefaultAntennaModel()
    if model is not None:
        gate = sum(area for area, _ in model.getGateArea())
    diff = sum(area for area, _ in mterm.getDiffArea())
    return gate, diff


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def holds(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def edges_of(shapes):
    """Every joint between two shapes, with the lowest metal order at which both exist."""
    wires, vias, pins = shapes.wires, shapes.vias, shapes.pins
    nw, nv = len(wires), len(vias)
    edges = []
    by_order = {}
    for k, (order, rect, _) in enumerate(wires):
        by_order.setdefault(order, []).append((k, rect))
    for group in by_order.values():
        for i in range(len(group)):
            for j in range(i + 1, len(group)):
                if touch(group[i][1], group[j][1]):
                    edges.append((wires[group[i][0]][0], group[i][0], group[j][0]))
    for v, (low, high, x, y) in enumerate(vias):
        for order in (low, high):
            for k, rect in by_order.get(order, []):
                if holds(rect, x, y):
                    edges.append((max(high, order), nw + v, k))
    # Stacked vias share a landing pad, which is no wire: they join where
    # they stand on the same point and share a layer.
    by_point = {}
    for v, (low, high, x, y) in enumerate(vias):
        by_point.setdefault((x, y), []).append(v)
    for stack in by_point.values():
        for i in range(len(stack)):
            for j in range(i + 1, len(stack)):
                a, b = vias[stack[i]], vias[stack[j]]
                if {a[0], a[1]} & {b[0], b[1]}:
                    edges.append((max(a[1], b[1]), nw + stack[i], nw + stack[j]))
    for p, (rects, _, _, _) in enumerate(pins):
        node = nw + nv + p
        for order, prect in rects:
            for k, rect in by_order.get(order, []):
                if touch(prect, rect):
                    edges.append((order, node, k))
            for v, (low, high, x, y) in enumerate(vias):
                if order in (low, high) and holds(prect, x, y):
                    edges.append((high, node, nw + v))
    return edges


def islands(name, shapes, edges, metal):
    """Union the shapes present when a metal is etched; yield each island's figures."""
    top = ORDER[metal]
    wires, vias, pins = shapes.wires, shapes.vias, shapes.pins
    nw, nv = len(wires), len(vias)
    parent = list(range(nw + nv + len(pins)))

    def find(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    for order, a, b in edges:
        if order <= top:
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb
    if metal == METALS[-1]:
        roots = {find(k) for k in range(len(parent))}
        if len(roots) != 1:
            raise SystemExit(f"{name}: with every layer in, its shapes form {len(roots)} islands, "
                             "not one: the wire or a pin was not read as joined")
    groups = {}
    for k, (order, _, side) in enumerate(wires):
        if order == top:
            entry = groups.setdefault(find(k), [0.0, 0.0, 0.0, []])
            entry[0] += side
    for p, (_, gate, diff, label) in enumerate(pins):
        root = find(nw + nv + p)
        if root in groups:
            groups[root][1] += gate
            groups[root][2] += diff
            if label:
                groups[root][3].append(label)
    return groups.values()


def main():
    args = sys.argv[1:]
    drop = None
    if "--unbuffer" in args:
        k = args.index("--unbuffer")
        drop = args[k + 1]
        del args[k:k + 2]
    if len(args) != 3:
        raise SystemExit(__doc__)
    top_path, part_path, tech_path = args
    rules = read_tech(tech_path)
    top_db = odb.dbDatabase.create()
    odb.read_db(top_db, top_path)
    part_db = odb.dbDatabase.create()
    odb.read_db(part_db, part_path)
    top = top_db.getChip().getBlock()
    part = part_db.getChip().getBlock()
    dbu = top.getDbUnitsPerMicron()
    if part.getDbUnitsPerMicron() != dbu:
        raise SystemExit("the two databases differ in units")

    # Groups of top nets checked together: one net each, but the two nets of
    # an unbuffered buffer form one group.
    joined = {}
    skip_inst = None
    if drop:
        inst = top.findInst(drop)
        if inst is None:
            raise SystemExit(f"--unbuffer: no instance {drop}")
        a, x = inst.findITerm("A"), inst.findITerm("X")
        if a is None or x is None or a.getNet() is None or x.getNet() is None:
            raise SystemExit(f"--unbuffer: {drop} is not a connected buffer")
        joined[a.getNet().getName()] = x.getNet().getName()
        skip_inst = drop
        print(f"unbuffered {drop}: {a.getNet().getName()} joined to {x.getNet().getName()}")
    groups = {}
    for net in top.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        groups.setdefault(joined.get(net.getName(), net.getName()), []).append(net)

    checked = over = 0
    worst = (0.0, "")
    for name, nets in groups.items():
        blocks = [it for net in nets for it in net.getITerms()
                  if it.getInst().getMaster().isBlock()
                  and it.getInst().getMaster().getName() == part.getName()]
        if not blocks:
            continue
        shapes = Shapes()
        buffer_rects = []
        for net in nets:
            if net.getWire() is None:
                raise SystemExit(f"net {net.getName()} has no routed wire")
            add_wire(shapes, net, rules, dbu, None)
            for iterm in net.getITerms():
                inst = iterm.getInst()
                rects = iterm_rects(iterm, None)
                if inst.getName() == skip_inst:
                    buffer_rects += rects
                elif iterm in blocks:
                    transform = inst.getTransform()
                    pin = iterm.getMTerm().getName()
                    bterm = part.findBTerm(pin)
                    if bterm is None:
                        raise SystemExit(f"partition has no pin {pin}")
                    for bpin in bterm.getBPins():
                        for box in bpin.getBoxes():
                            layer = box.getTechLayer()
                            if layer is not None and layer.getName() in ORDER:
                                rects.append((ORDER[layer.getName()], moved_rect(
                                    transform, box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                    shapes.pins.append((rects, 0.0, 0.0, f"{inst.getName()}/{pin}"))
                    inner = bterm.getNet()
                    if inner is None:
                        continue
                    add_wire(shapes, inner, rules, dbu, transform)
                    for inner_iterm in inner.getITerms():
                        gate, diff = pin_areas(inner_iterm)
                        shapes.pins.append((iterm_rects(inner_iterm, transform), gate, diff, ""))
                else:
                    gate, diff = pin_areas(iterm)
                    shapes.pins.append((rects, gate, diff, ""))
        if buffer_rects:
            shapes.pins.append((buffer_rects, 0.0, 0.0, f"{skip_inst} (taken out)"))
        edges = edges_of(shapes)
        checked += 1
        for metal in METALS:
            for side, gate, diff, labels in islands(name, shapes, edges, metal):
                if gate <= 0 or side <= 0:
                    continue
                ratio = side / gate
                bound = limit(rules[metal]["pwl"], diff)
                share = ratio / bound
                if share > worst[0]:
                    worst = (share, f"{name} {metal}")
                if share > 0.8:
                    flag = "OVER" if share > 1.0 else "near"
                    where = " ".join(labels) if labels else "no partition pin in this island"
                    print(f"{flag} {name} {metal}: ratio {ratio:.0f} against {bound:.0f} "
                          f"(side {side:.1f} um2, gate {gate:.4f}, diffusion {diff:.4f}; {where})")
                if share > 1.0:
                    over += 1
    if checked == 0:
        raise SystemExit("no top net reaches a partition pin")
    print(f"antenna_cross: {checked} nets across partition pins, {over} islands over the limit; "
          f"worst {worst[1]} at {100 * worst[0]:.0f}% of its limit")
    sys.exit(1 if over else 0)


main()
