import re
import sys

# OpenROAD's abstracts and the SRAM LEFs carry no antenna values, so nets into
# them pass check_antennas and still break the rule in the GDS. Inputs get a
# small gate area. Outputs get the diffusion area of their driver inside the
# block where a table from antenna_diff.py gives one; an output without an
# entry keeps none, which holds its top net to the bare-gate ratio.
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def read_diff(path):
    areas = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            pin, area, layer = line.split()
            areas[pin] = (float(area), layer)
    return areas


def patch(lines, diff=None):
    diff = diff or {}
    pin = None
    direction = None
    has_area = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin, direction, has_area = words[1], None, False
        elif pin is not None and words[:1] == ["DIRECTION"] and len(words) > 1:
            direction = words[1]
        elif pin is not None and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
            has_area = True
        elif pin is not None and words[:2] == ["END", pin]:
            indent = re.match(r"\s*", line).group(0)
            if direction == "INPUT" and not has_area:
                yield f"{indent}  {GATE_AREA}\n"
            elif direction == "OUTPUT" and not has_area and pin in diff:
                area, _ = diff[pin]
                yield f"{indent}  ANTENNADIFFAREA {area:.4f} ;\n"
            pin = None
        yield line


def main():
    source, target = sys.argv[1:3]
    diff = read_diff(sys.argv[3]) if len(sys.argv) > 3 else {}
    with open(source) as file:
        lines = file.readlines()
    patched = list(patch(lines, diff))
    with open(target, "w") as file:
        file.writelines(patched)
    added = len(patched) - len(lines)
    print(f"{target}: antenna area added to {added} pins")


if __name__ == "__main__":
    main()
