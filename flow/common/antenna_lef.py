import re
import sys

# OpenROAD's abstracts and the SRAM LEFs carry no antenna values, so nets into
# them pass check_antennas and still break the rule in the GDS.
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def patch(lines):
    pin = None
    is_input = False
    has_area = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin, is_input, has_area = words[1], False, False
        elif pin is not None and words[:2] == ["DIRECTION", "INPUT"]:
            is_input = True
        elif pin is not None and words[:1] == ["ANTENNAGATEAREA"]:
            has_area = True
        elif pin is not None and words[:2] == ["END", pin]:
            if is_input and not has_area:
                indent = re.match(r"\s*", line).group(0)
                yield f"{indent}  {GATE_AREA}\n"
            pin = None
        yield line


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        lines = file.readlines()
    patched = list(patch(lines))
    with open(target, "w") as file:
        file.writelines(patched)
    added = len(patched) - len(lines)
    print(f"{target}: ANTENNAGATEAREA added to {added} input pins")


if __name__ == "__main__":
    main()
