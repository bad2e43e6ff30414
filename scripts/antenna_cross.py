"""Antenna ratios of the top's nets that cross into a partition, with both sides' metal.

Run as: openroad -python -no_init -exit antenna_cross.py TOP.odb PARTITION.odb TECH.lef
        [--unbuffer INSTANCE]

The top's check_antennas reads the partition's abstract only: it counts the
top's metal and the gate area that the abstract's LEF gives a pin, not the
partition's wire behind that pin nor its gates. The merged layout holds both
sides together. For each top net that reaches a partition pin, this script
adds, layer by layer, the side area (both long sides times thickness) of
every wire segment of the top's net and of the partition's net behind each pin that
it reaches, the gate area of every input on both sides, and the diffusion
area of every driver and diode on both sides, and holds the ratio to the
technology LEF's ANTENNADIFFSIDEAREARATIO at that diffusion area.

What it does not model, plainly:
- It sums whole nets, not the islands that each layer's etch leaves: a
  layer's metal is taken as joined to every gate of the net, which can only
  raise a ratio, except that every gate's area also counts, which can lower
  it where a net's islands reach different gates.
- A driver's or a diode's diffusion counts on every layer, while the rule
  counts it only from the metal that joins it; a net whose driver only a
  higher metal joins can pass here and still break the rule.
- Vias and li1 are not checked; metals met1 to met5 are.
So a pass is not the kit's rule check. It exists to show the partitions'
share, which no other check in the flow sees.

--unbuffer INSTANCE takes a buffer out in memory before the check (its
input net joins its output net), for the self-test: without the buffer at
a far partition output, the check must fail.

Prints one line per net over 80% of its limit and a summary; exits 1 when a
net is over its limit or anything cannot be read.
"""
import re
import sys

import odb

METALS = ["met1", "met2", "met3", "met4", "met5"]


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


def side_areas(net, rules, dbu):
    """Side area per metal of a net's routed wire, in um2.

    Each path segment counts its two long sides (2 x length x thickness);
    a segment's ends and the router's patch rectangles, which OpenROAD's
    Python interface does not give, are left out."""
    areas = dict.fromkeys(METALS, 0.0)
    wire = net.getWire()
    if wire is None:
        return areas
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    prev = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return areas
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            prev = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if prev is not None and layer is not None and layer.getName() in areas:
                length = (abs(x - prev[0]) + abs(y - prev[1])) / dbu
                areas[layer.getName()] += 2.0 * length * rules[layer.getName()]["thickness"]
            prev = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()


def pin_areas(iterm):
    """Gate and diffusion area of one instance pin from its master's LEF."""
    mterm = iterm.getMTerm()
    gate = 0.0
    model = mterm.getDefaultAntennaModel()
    if model is not None:
        gate = sum(area for area, _ in model.getGateArea())
    diff = sum(area for area, _ in mterm.getDiffArea())
    return gate, diff


def inner_side(block, pin, rules, dbu, cache):
    """Side areas, gate and diffusion areas of a partition's net behind a pin."""
    if pin in cache:
        return cache[pin]
    bterm = block.findBTerm(pin)
    if bterm is None:
        raise SystemExit(f"partition has no pin {pin}")
    net = bterm.getNet()
    if net is None:
        cache[pin] = (dict.fromkeys(METALS, 0.0), 0.0, 0.0)
        return cache[pin]
    areas = side_areas(net, rules, dbu)
    gate = diff = 0.0
    for iterm in net.getITerms():
        g, d = pin_areas(iterm)
        gate += g
        diff += d
    cache[pin] = (areas, gate, diff)
    return cache[pin]


def unbuffer(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"--unbuffer: no instance {name}")
    a = inst.findITerm("A")
    x = inst.findITerm("X")
    if a is None or x is None or a.getNet() is None or x.getNet() is None:
        raise SystemExit(f"--unbuffer: {name} is not a connected buffer")
    inner, outer = a.getNet(), x.getNet()
    for iterm in list(inner.getITerms()):
        if iterm.getInst().getName() != name:
            iterm.disconnect()
            iterm.connect(outer)
    odb.dbInst.destroy(inst)
    print(f"unbuffered {name}: {inner.getName()} joined to {outer.getName()}")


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
    if drop:
        unbuffer(top, drop)

    cache = {}
    checked = over = 0
    worst = (0.0, "")
    for net in top.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        blocks = [it for it in net.getITerms() if it.getInst().getMaster().isBlock()
                  and it.getInst().getMaster().getName() == part.getName()]
        if not blocks:
            continue
        if net.getWire() is None:
            raise SystemExit(f"net {net.getName()} has no routed wire")
        areas = side_areas(net, rules, dbu)
        gate = diff = 0.0
        for iterm in net.getITerms():
            if iterm in blocks:
                inner, g, d = inner_side(part, iterm.getMTerm().getName(), rules, dbu, cache)
                for metal in METALS:
                    areas[metal] += inner[metal]
            else:
                g, d = pin_areas(iterm)
            gate += g
            diff += d
        checked += 1
        if gate <= 0:
            continue
        for metal in METALS:
            ratio = areas[metal] / gate
            bound = limit(rules[metal]["pwl"], diff)
            share = ratio / bound
            if share > worst[0]:
                worst = (share, f"{net.getName()} {metal}")
            if share > 0.8:
                flag = "OVER" if share > 1.0 else "near"
                print(f"{flag} {net.getName()} {metal}: ratio {ratio:.0f} against {bound:.0f} "
                      f"(side {areas[metal]:.1f} um2, gate {gate:.4f}, diffusion {diff:.4f}; "
                      f"pins {' '.join(it.getInst().getName() + '/' + it.getMTerm().getName() for it in blocks)})")
            if share > 1.0:
                over += 1
    if checked == 0:
        raise SystemExit("no top net reaches a partition pin")
    print(f"antenna_cross: {checked} nets across partition pins, {over} over the limit; "
          f"worst {worst[1]} at {100 * worst[0]:.0f}% of its limit")
    sys.exit(1 if over else 0)


main()
