#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# PLAN WIDTHS, UM
PLAN = {
    "bay": 30.0,       # end bays, at least
    "channel": 30.0,   # between the partitions of a pair, at most
    "gap": 20.0,       # partition to SRAM, at least
    "pair": 40.0,      # read sides of an SRAM pair, at least
    "centre": 40.0,    # write sides of S1 and S2
    "halo": 2.5,       # each side of an SRAM, and above it
    "north": 45.0,     # die edge to the partitions' north edge
    "south": 8.0,      # die edge to the partitions' south edge
    "strip": 0.0,      # routing strip above the SRAMs, at least
}

# The row attempts, each on top of the one before it. Moving the bays' pins
# into the north region needs no change to the partition, abutting the pairs
# needs its hit pins on its north edge. The strip attempt stands apart: the
# die is made tall enough for the busiest cut above the SRAMs, and the
# partitions widen until the row fills the die, which opens a north region of
# the strip's height over them too. Its partitions abut in pairs and its end
# bays go, since every pin that the top reaches lies on a partition's north
# or south edge and the west and east pins stand beside the band; the width
# goes to the columns beside the SRAMs, whose vertical nets overflowed.
# The cuts attempt follows the buses narrowed at closure: partitions stand at
# nearly full height with their hit pins on the edge towards the centre, the
# outer partition's hits come up the channel between the pair, and the band
# over the partitions is sized by the mouth at the inner partition's edge
# (about 150 nets at 1.9 tracks per micron, with room for the band's own
# buffers). The row rule then sets the die, which leaves the strip above the
# SRAMs taller than its cuts need.
ATTEMPTS = {
    "plan": {},
    "north_pins": {"bay": 0.0},
    "abutted": {"bay": 0.0, "channel": 0.0},
    "narrow": {"bay": 0.0, "channel": 0.0, "centre": 30.0, "gap": 15.0},
    "strip": {"strip": 330.0, "bay": 0.0, "channel": 0.0, "gap": 30.0, "pair": 75.0, "centre": 64.0},
    "cuts": {"north": 90.0, "bay": 0.0, "channel": 30.0, "gap": 30.0, "pair": 75.0, "centre": 64.0},
}

PARTITION_UTILIZATION = 0.48
TOP_UTILIZATION = 0.44
ASPECT = 5.0
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
TRACK_PAIR = 0.92          # met2 and met4 pitches both divide it
MARGIN_X = 6 * SITE_WIDTH
MARGIN_Y = ROW_HEIGHT
# Partitions stand this far above the south strip, so that the strip's upper
# rail (0.48 um wide, centred on the row edge) keeps the met1 spacing to
# their obstruction. One met3 pitch keeps the partition's east-edge pins on
# the top's met3 tracks, since the strip's top (8.16 um) is on that grid.
PARTITION_LIFT = 0.68
HIT_PIN_CLEARANCE = 10.0   # lowest hit pin above the SRAMs' halo
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITIONS = 4
SRAMS = 4


def ceil_to(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    name = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)")
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam", "supply0", "supply1"}
    modules = {}
    current = None
    for statement in text.split(";"):
        first = name.match(statement)
        if not first:
            continue
        word = first.group(1)
        if word == "module":
            current = name.match(statement, first.end()).group(1).lstrip("\\")
            modules[current] = []
        elif word == "endmodule":
            current = None
        elif current and word not in keywords and "(" in statement:
            modules[current].append(word.lstrip("\\"))
    return modules


def scan_twin(cell, sizes):
    prefix, _, name = cell.partition("__")
    if name.startswith(("df", "edf")) and f"{prefix}__s{name}" in sizes:
        return f"{prefix}__s{name}"
    return cell


def cell_area(netlist, top, sizes):
    modules = read_netlist(netlist)
    if top not in modules:
        sys.exit(f"outline: module {top} not in {netlist}")
    totals = {"cells": 0.0, "scan": 0.0, "count": 0, "flops": 0, "blocks": {}}

    def walk(module):
        for cell in modules[module]:
            if cell in modules:
                walk(cell)
            elif cell in sizes and cell.startswith("sky130_fd_sc_hd__"):
                width, height = sizes[cell]
                twin = scan_twin(cell, sizes)
                totals["cells"] += width * height
                totals["scan"] += sizes[twin][0] * sizes[twin][1]
                totals["count"] += 1
                totals["flops"] += twin != cell
            else:
                totals["blocks"][cell] = totals["blocks"].get(cell, 0) + 1

    walk(top)
    return totals


def row_fixed_width(widths, sram_width):
    return (2 * widths["bay"] + 2 * widths["channel"] + 2 * widths["gap"]
            + SRAMS * (sram_width + 2 * widths["halo"]) + 2 * widths["pair"]
            + widths["centre"])


def outline(widths, partition_area, top_area, sram):
    sram_width, sram_height = sram
    south = ceil_to(widths["south"] - MARGIN_Y, ROW_HEIGHT) + MARGIN_Y
    north = ceil_to(widths["north"] - MARGIN_Y, ROW_HEIGHT) + MARGIN_Y
    fixed = row_fixed_width(widths, sram_width) + 2 * max(0.0, MARGIN_X - widths["bay"])

    # Row rule: 5 H = fixed + 4 A / (H - north - south), a quadratic in the
    # partition height.
    south += PARTITION_LIFT
    b = ASPECT * (north + south) - fixed
    height = (-b + math.sqrt(b * b + 4 * ASPECT * PARTITIONS * partition_area)) / (2 * ASPECT)
    row_die = (ASPECT * (height + north + south), height + north + south)

    sram_keepout = (sram_width + 2 * widths["halo"]) * (sram_height + widths["halo"])
    area_total = PARTITIONS * partition_area + SRAMS * sram_keepout + top_area / TOP_UTILIZATION
    area_height = math.sqrt(area_total / ASPECT)
    area_die = (ASPECT * area_height, area_height)

    if widths["strip"] > 0:
        return strip_outline(widths, partition_area, top_area, sram, row_die, area_die, fixed,
                             south - PARTITION_LIFT)

    # Snap to whole rows and find the first outline that meets both rules.
    rows = math.floor((min(row_die[1], area_die[1]) - 2 * MARGIN_Y) / ROW_HEIGHT)
    while True:
        die_height = rows * ROW_HEIGHT + 2 * MARGIN_Y
        die_width = ceil_to(ASPECT * die_height, TRACK_PAIR)
        partition_height = die_height - north - south
        partition_width = ceil_to(partition_area / partition_height, TRACK_PAIR)
        row_width = fixed + PARTITIONS * partition_width
        row_met = row_width <= die_width + 1e-6
        area_met = die_width * die_height >= area_total
        if row_met and area_met:
            break
        rows += 1

    row_area = row_die[0] * row_die[1]
    area_area = area_die[0] * area_die[1]
    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    channel_area = 2 * widths["channel"] * partition_height
    free_area = (core_area - PARTITIONS * partition_width * partition_height
                 - SRAMS * sram_keepout - channel_area)
    return {
        "row_die": row_die,
        "area_die": area_die,
        "row_area": row_area,
        "area_area": area_area,
        "binding": "row" if row_area >= area_area else "area",
        "die": (die_width, die_height),
        "core": core,
        "south": south - PARTITION_LIFT,
        "north": north,
        "partition": (partition_width, partition_height),
        "partition_utilization": partition_area / (partition_width * partition_height) * PARTITION_UTILIZATION,
        "centre": widths["centre"] + die_width - row_width,
        "free_area": free_area,
        "start_density": top_area / free_area,
        "strip": die_height - MARGIN_Y - (south - PARTITION_LIFT) - sram_height - widths["halo"],
    }


def strip_outline(widths, partition_area, top_area, sram, row_die, area_die, fixed, south):
    sram_width, sram_height = sram
    strip_height = sram_height + widths["halo"] + widths["strip"]
    least = max(row_die[1], area_die[1], strip_height + 2 * MARGIN_Y)
    rows = math.ceil((least - 2 * MARGIN_Y) / ROW_HEIGHT - 1e-9)
    die_height = rows * ROW_HEIGHT + 2 * MARGIN_Y
    die_width = ceil_to(ASPECT * die_height, TRACK_PAIR)

    # The partition keeps whole rows inside its own margins of two rows.
    partition_margin_y = 2 * ROW_HEIGHT
    partition_width = math.floor((die_width - fixed) / PARTITIONS / TRACK_PAIR + 1e-9) * TRACK_PAIR
    partition_height = (ceil_to(partition_area / partition_width - 2 * partition_margin_y, ROW_HEIGHT)
                        + 2 * partition_margin_y)
    north = die_height - south - partition_height
    row_width = fixed + PARTITIONS * partition_width

    sram_keepout = (sram_width + 2 * widths["halo"]) * (sram_height + widths["halo"])
    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    channel_area = 2 * widths["channel"] * partition_height
    free_area = (core_area - PARTITIONS * partition_width * partition_height
                 - SRAMS * sram_keepout - channel_area)
    row_area = row_die[0] * row_die[1]
    area_area = area_die[0] * area_die[1]
    return {
        "row_die": row_die,
        "area_die": area_die,
        "row_area": row_area,
        "area_area": area_area,
        "binding": "strip",
        "die": (die_width, die_height),
        "core": core,
        "south": south,
        "north": north,
        "partition": (partition_width, partition_height),
        "partition_utilization": partition_area / (partition_width * partition_height) * PARTITION_UTILIZATION,
        "centre": widths["centre"] + die_width - row_width,
        "free_area": free_area,
        "start_density": top_area / free_area,
        "strip": widths["strip"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--attempt", default="plan", choices=ATTEMPTS)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes([args.cell_lef, args.sram_lef])
    sram = sizes[SRAM_MASTER][::-1]           # rotated by 90 degrees
    partition = cell_area(args.partition_netlist, "pixel_stripe", sizes)
    top = cell_area(args.top_netlist, "trig_top", sizes)
    partition_area = partition["scan"] / PARTITION_UTILIZATION
    top_area = top["scan"]

    print("AREAS FROM SYNTHESIS")
    print(f"  partition cells       {partition['count']:8d}  {partition['cells']:10.0f} um2, "
          f"{partition['scan']:10.0f} um2 with {partition['flops']} scan flops")
    print(f"  partition at {PARTITION_UTILIZATION:.0%}       {partition_area:10.0f} um2")
    print(f"  top cells             {top['count']:8d}  {top['cells']:10.0f} um2, "
          f"{top['scan']:10.0f} um2 with {top['flops']} scan flops")
    print(f"  top blocks            {top['blocks']}")
    print(f"  SRAM, rotated         {sram[0]:.2f} x {sram[1]:.2f} um")

    results = {}
    for name, change in ATTEMPTS.items():
        widths = dict(PLAN, **change)
        results[name] = (widths, outline(widths, partition_area, top_area, sram))

    print("\nATTEMPTS")
    print(f"  {'attempt':11s} {'row rule W x H':>17s} {'area rule W x H':>17s} {'binds':>5s} "
          f"{'die W x H':>17s} {'partition':>15s} {'centre':>7s} {'start':>6s}")
    for name, (widths, result) in results.items():
        print(f"  {name:11s} {result['row_die'][0]:8.1f} x {result['row_die'][1]:6.1f} "
              f"{result['area_die'][0]:8.1f} x {result['area_die'][1]:6.1f} {result['binding']:>5s} "
              f"{result['die'][0]:8.2f} x {result['die'][1]:6.2f} "
              f"{result['partition'][0]:7.2f} x {result['partition'][1]:6.2f} "
              f"{result['centre']:7.2f} {result['start_density']:6.1%}")

    widths, result = results[args.attempt]
    print(f"\nCHOSEN: {args.attempt}")
    print(f"  row rule   {result['row_die'][0]:.1f} x {result['row_die'][1]:.1f} um, {result['row_area'] / 1e6:.3f} mm2")
    print(f"  area rule  {result['area_die'][0]:.1f} x {result['area_die'][1]:.1f} um, {result['area_area'] / 1e6:.3f} mm2")
    print(f"  binding    {result['binding']} rule")
    print(f"  die        {result['die'][0]:.2f} x {result['die'][1]:.2f} um")
    print(f"  centre     {result['centre']:.2f} um between halos, at least {widths['centre']:.2f}")
    print(f"  partition  {result['partition'][0]:.2f} x {result['partition'][1]:.2f} um, "
          f"{result['partition_utilization']:.1%} utilization")
    print(f"  strip      {result['strip']:.2f} um above the SRAMs' halo, {result['north']:.2f} um over the partitions")
    print(f"  top start density {result['start_density']:.1%} of {result['free_area']:.0f} um2 free "
          f"(target {TOP_UTILIZATION:.0%})")

    # In the strip outline the free area is several times the cells' need, and
    # a placement density of 44% would pack each unit into a block whose own
    # wiring fills met1 and met3 (met1 at 94% in the first top placement).
    if result["binding"] == "strip" or args.attempt == "cuts":
        density = result["start_density"] + 0.20
    else:
        density = max(TOP_UTILIZATION, result["start_density"] + 0.10)
    lines = [
        f"ROW_ATTEMPT = {args.attempt}",
        "DIE_AREA = 0 0 {:.2f} {:.2f}".format(*result["die"]),
        "CORE_AREA = {:.2f} {:.2f} {:.2f} {:.2f}".format(*result["core"]),
        "PARTITION_WIDTH = {:.2f}".format(result["partition"][0]),
        "PARTITION_HEIGHT = {:.2f}".format(result["partition"][1]),
        "ROW_BAY = {:.2f}".format(widths["bay"]),
        "ROW_CHANNEL = {:.2f}".format(widths["channel"]),
        "ROW_GAP = {:.2f}".format(widths["gap"]),
        "ROW_PAIR = {:.2f}".format(widths["pair"]),
        "ROW_CENTRE = {:.2f}".format(widths["centre"]),
        "SRAM_HALO = {:.2f}".format(widths["halo"]),
        "SOUTH_STRIP = {:.2f}".format(result["south"]),
        "PARTITION_LIFT = {:.2f}".format(PARTITION_LIFT),
        "PARTITION_HIT_LOW = {:.2f}".format(sram[1] + widths["halo"] + HIT_PIN_CLEARANCE - PARTITION_LIFT),
        "NORTH_REGION = {:.2f}".format(result["north"]),
        "PARTITION_TARGET_UTILIZATION = {:.2f}".format(PARTITION_UTILIZATION),
        "TOP_TARGET_UTILIZATION = {:.2f}".format(TOP_UTILIZATION),
        "TOP_PLACE_DENSITY = {:.2f}".format(density),
    ]
    # An unchanged outline keeps its date, so that the partition's views
    # written from it stay current.
    text = "\n".join(lines) + "\n"
    output = Path(args.output)
    if output.exists() and output.read_text() == text:
        print(f"\n{args.output} is unchanged")
    else:
        output.write_text(text)
        print(f"\nwrote {args.output}")


if __name__ == "__main__":
    main()
