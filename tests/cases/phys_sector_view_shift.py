import re
import sys


def main(view, out, pin, timing_type, shift):
    with open(view) as channel:
        lines = channel.read().split("\n")
    in_pin = False
    in_arc = False
    shifted = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            in_pin = match.group(1) == pin
            in_arc = False
        if in_pin and re.match(r"\s*timing\(\) \{", line):
            in_arc = False
        if in_pin and re.match(rf"\s*timing_type : {timing_type};", line):
            in_arc = True
        if in_arc and re.match(r"\s*values\(", line):
            lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + shift:.5f}", line)
            shifted += 1
    if not shifted:
        print(f"no {timing_type} values of pin {pin} in {view}")
        return 1
    with open(out, "w") as channel:
        channel.write("\n".join(lines))
    print(f"{out}: {shifted} tables of {pin} {timing_type} shifted by {shift:+.3f} ns")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        print("usage: phys_sector_view_shift.py VIEW OUT PIN TIMING_TYPE SHIFT_NS")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])))
