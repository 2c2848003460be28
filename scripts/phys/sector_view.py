import re
import sys

MODULE = "jtf_sector"
WRAPPER = "jtf_sector_check"
INSTANCE = "u_sector"


def miss(message):
    print(f"view MISS: {message}")


def module_ports(netlist):
    with open(netlist) as channel:
        text = channel.read()
    start = re.search(rf"^module {MODULE}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {MODULE} in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        width = None if high is None else (int(high), int(low))
        ports.append((direction, name, width))
    if not ports:
        raise ValueError(f"no port declarations in module {MODULE} of {netlist}")
    return ports


def write_wrapper(netlist, wrapper):
    ports = module_ports(netlist)
    lines = [f"module {WRAPPER} ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        bits = "" if width is None else f" [{width[0]}:{width[1]}]"
        lines.append(f"  {direction}{bits} {name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines.append(f"  {MODULE} {INSTANCE} (\n    {connections});")
    lines.append("endmodule")
    with open(wrapper, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"view inputs: wrapper {wrapper} with {len(ports)} ports of {netlist}")


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# {(slews, port): (direction, setup, hold, latest arrival, earliest arrival)}
def read_table(path):
    figures = {}
    with open(path) as channel:
        lines = channel.read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} does not end in its end line")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in ("input", "output"):
            raise ValueError(f"{path} line {number} is not a figure line: {line!r}")
        slew, port, direction = fields[:3]
        values = []
        for field in fields[3:]:
            if field == "none":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise ValueError(f"{path} line {number} has no number in {field!r}")
        figures[(slew, port)] = (direction, *values)
    if not figures:
        raise ValueError(f"{path} holds no figures")
    return figures


CHECKS = {"input": [("setup", 1, min), ("hold", 2, min)],
          "output": [("setup", 1, min), ("hold", 2, min), ("arrival max", 3, max), ("arrival min", 4, min)]}


def show(value):
    return "none" if value is None else f"{value:+.3f}"


# The group's worst figure on each side at the slews where they differ most,
# and the largest difference of any one bit.
def compare_check(entries, index, pick):
    slews = {}
    for slew, port, flat_figures, view_figures in entries:
        slews.setdefault(slew, []).append((port, flat_figures[index], view_figures[index]))
    one_sided = []
    group = None
    bit = None
    timed = False
    for slew, bits in slews.items():
        for port, flat_value, view_value in bits:
            if (flat_value is None) != (view_value is None):
                one_sided.append(f"{port} at {slew} has no path in the {'flat' if flat_value is None else 'view'}")
            elif flat_value is not None:
                timed = True
                if bit is None or abs(view_value - flat_value) > abs(bit[0]):
                    bit = (view_value - flat_value, port, slew)
        flat_values = [flat_value for _, flat_value, _ in bits if flat_value is not None]
        view_values = [view_value for _, _, view_value in bits if view_value is not None]
        if flat_values and view_values:
            flat_worst = pick(flat_values)
            view_worst = pick(view_values)
            if group is None or abs(view_worst - flat_worst) > abs(group[2] - group[1]):
                group = (slew, flat_worst, view_worst)
    return timed or bool(one_sided), group, bit, one_sided


def compare(limit, runs):
    failures = 0
    untimed = []
    for run in runs:
        corner, flat_path, view_path = run.split(":")
        try:
            flat = read_table(flat_path)
            view = read_table(view_path)
        except (OSError, ValueError) as error:
            miss(f"{corner}: {error}")
            failures += 1
            continue
        if set(flat) != set(view):
            only = sorted(set(flat) ^ set(view))
            miss(f"{corner}: the tables cover different ports or slews, {len(only)} differ, the first {only[0]}")
            failures += 1
            continue

        groups = {}
        for (slew, port), figures in flat.items():
            groups.setdefault(group_of(port), []).append((slew, port, figures, view[(slew, port)]))

        for name in sorted(groups):
            entries = groups[name]
            direction = entries[0][2][0]
            parts = []
            failed = False
            timed = False
            for check, index, pick in CHECKS[direction]:
                present, group, bit, one_sided = compare_check(entries, index, pick)
                if not present:
                    parts.append(f"{check} untimed")
                    continue
                timed = True
                if one_sided:
                    failed = True
                    parts.append(f"{check}: {len(one_sided)} bits timed on one side only, {one_sided[0]}")
                    continue
                slew, flat_worst, view_worst = group
                difference = view_worst - flat_worst
                failed |= abs(difference) > limit or abs(bit[0]) > limit
                parts.append(f"{check} view {show(view_worst)} flat {show(flat_worst)} difference "
                             f"{difference * 1000:+.0f} ps at {slew} ns, largest bit {bit[0] * 1000:+.0f} ps "
                             f"({bit[1]} at {bit[2]} ns)")
            if not timed:
                untimed.append(f"{name} ({corner})")
                print(f"view untimed: {corner} {name} ({direction}): no path on either side")
                continue
            print(f"view {'MISS' if failed else 'ok'}: {corner} {name} ({direction}): " + "; ".join(parts))
            failures += failed

    summary = f"limit {limit * 1000:.0f} ps"
    if untimed:
        summary += f", untimed on both sides: {', '.join(untimed)}"
    if failures:
        print(f"CHECK SECTOR VIEW FAIL: {failures} misses, {summary}")
        return 1
    print(f"CHECK SECTOR VIEW PASS: {summary}")
    return 0


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "wrapper":
        try:
            write_wrapper(arguments[1], arguments[2])
        except (OSError, ValueError) as error:
            miss(str(error))
            return 1
        return 0
    if len(arguments) >= 3 and arguments[0] == "compare":
        return compare(float(arguments[1]), arguments[2:])
    print("usage: sector_view.py wrapper NETLIST WRAPPER | compare LIMIT CORNER:FLAT_TABLE:VIEW_TABLE ...")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
