"""Run-time copy of the SRAM's LEF for the top's flow.

Two changes to the kit's abstract, both printed when the copy is written:

1. Each input pin gains an antenna gate area (ANTENNAGATEAREA 0.06), since
   the kit's LEF has none and nets into the SRAM would otherwise pass
   check_antennas while breaking the rule in the GDS.

2. The met4 obstructions in the pin rows get a design-rule width of 0.3 um.
   The kit's LEF covers the macro with met4 obstruction rectangles that abut
   one another, so the router merges them into one shape many microns wide
   and holds every wire that lands on a pin 0.4 um from the rectangles
   beside that pin (the wide-metal spacing of the met4 spacing table). In the
   macro's GDS the metal beside the pins is 0.38 um wide, and 0.3 um is what
   the rule asks there. On the routed top of run r23 the router reported 229
   met4 spacing violations of this kind while KLayout's DRC of the same GDS
   found none.

   The change is made only where the GDS allows it: every met4 polygon of the
   macro's GDS within the wide spacing (0.4 um) of a changed rectangle must
   be narrower than the wide-metal width (3 um) everywhere. Otherwise the
   script stops with an error and writes nothing.

Usage: sram_lef.py KIT_LEF KIT_GDS OUTPUT_LEF [--extra-box X0 Y0 X1 Y1]
--extra-box adds a met4 box to the GDS before the check; the self-test uses
it to see the check fail on metal that is too wide.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "common"))
from antenna_lef import patch as antenna_patch  # noqa: E402

LAYER = "met4"
GDS_LAYER = (71, 20)        # met4 drawing in the sky130 GDS layer map
RULE_WIDTH = 0.3            # met4 minimum width and spacing
WIDE_WIDTH = 3.0            # met4 spacing table: width 3 um and more ...
WIDE_SPACING = 0.4          # ... takes 0.4 um of spacing
ROW_DEPTH = 2.0             # a pin row: this far in from an edge with pins


def parse_macro(lines):
    """The macro's size, its met4 pin rectangles and the line range of its
    met4 obstruction group."""
    size = None
    pins = []
    obs_group = None
    in_pin = in_obs = False
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            if obs_group and obs_group[1] is None:
                obs_group[1] = number
            in_obs = False
        elif words[0] == "END" and in_pin and len(words) == 2 and not words[1].startswith("PORT"):
            in_pin = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                if obs_group and obs_group[1] is None:
                    obs_group[1] = number
                if layer == LAYER:
                    if obs_group is not None:
                        sys.exit(f"{LAYER}: more than one obstruction group")
                    obs_group = [number, None]
        elif words[0] == "RECT" and in_pin and layer == LAYER:
            pins.append(tuple(float(v) for v in words[1:5]))
    if size is None or obs_group is None or obs_group[1] is None:
        sys.exit("the LEF has no SIZE or no met4 obstruction group")
    return size, pins, obs_group


def pin_rows(size, pins):
    """Bands along the edges that carry met4 pins, as (y0, y1) pairs."""
    _, height = size
    rows = []
    if any(pin[1] == 0.0 for pin in pins):
        rows.append((0.0, ROW_DEPTH))
    if any(pin[3] == height for pin in pins):
        rows.append((height - ROW_DEPTH, height))
    if not rows:
        sys.exit("no met4 pin on the bottom or top edge")
    return rows


def check_gds(gds, boxes, extra_box):
    """Fails unless the GDS metal near the boxes is narrower than WIDE_WIDTH."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*GDS_LAYER)))
    if extra_box:
        metal.insert(kdb.Box(*[round(v * 1000) for v in extra_box]))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"{gds}: no shapes on layer {GDS_LAYER}")
    halo = round(WIDE_SPACING * 1000)
    near = kdb.Region()
    for box in boxes:
        near.insert(kdb.Box(*[round(v * 1000) for v in box]).enlarged(halo, halo))
    touching = metal.interacting(near)
    # A polygon is WIDE_WIDTH wide somewhere if a part survives shrinking
    # by just under half of it.
    wide = touching.sized(-(round(WIDE_WIDTH * 1000) // 2 - 1))
    if not wide.is_empty():
        for part in wide.each():
            print(f"wide {LAYER} metal near a pin row: {part.bbox()}", file=sys.stderr)
        sys.exit(f"{gds}: {LAYER} metal {WIDE_WIDTH} um wide or more lies within "
                 f"{WIDE_SPACING} um of the pin rows; the LEF is not changed")
    return touching.size()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--extra-box", type=float, nargs=4)
    args = parser.parse_args()

    with open(args.lef) as file:
        lines = file.readlines()
    size, pins, (first, end) = parse_macro(lines)
    rows = pin_rows(size, pins)

    keep, moved = [], []
    for line in lines[first + 1:end]:
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not match:
            if line.strip():
                sys.exit(f"unparsed line in the {LAYER} obstructions: {line.strip()}")
            keep.append(line)
            continue
        box = tuple(float(v) for v in match.groups())
        if any(box[1] >= y0 and box[3] <= y1 for y0, y1 in rows):
            moved.append((box, line))
        else:
            keep.append(line)
    if not moved:
        sys.exit(f"no {LAYER} obstruction lies in a pin row")
    polygons = check_gds(args.gds, [box for box, _ in moved], args.extra_box)

    indent = re.match(r"\s*", lines[first]).group(0)
    group = [f"{indent}LAYER {LAYER} DESIGNRULEWIDTH {RULE_WIDTH} ;\n"]
    group += [line for _, line in moved]
    changed = lines[:first + 1] + keep + group + lines[end:]
    patched = list(antenna_patch(changed))
    with open(args.output, "w") as file:
        file.writelines(patched)
    print(f"{args.output}: antenna area added to {len(patched) - len(changed)} pins; "
          f"design-rule width {RULE_WIDTH} um on {len(moved)} {LAYER} obstructions "
          f"in {len(rows)} pin rows; {polygons} GDS polygons near them, none "
          f"{WIDE_WIDTH} um wide")


if __name__ == "__main__":
    main()
