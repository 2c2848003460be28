import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_NAME = "RM_IHPSG13_1P_512x64_c2_bm_bist"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.kind = "logic"


def read_cells(path=None):
    """Cell ports and kinds from the kit's Verilog models."""
    path = path or os.path.join(CELL_DIR, "sg13g2_stdcell.v")
    cells = {}
    cell = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            cell = Cell(re.match(r"module\s+(\w+)", line.strip()).group(1))
            cells[cell.name] = cell
        elif cell and words[0] in ("input", "output"):
            names = [n.strip() for n in " ".join(words[1:]).rstrip(";").split(",")]
            (cell.inputs if words[0] == "input" else cell.outputs).extend(n for n in names if n)
        elif cell and re.match(r"\s*ihp_dff", line):
            cell.kind = "flop"
        elif cell and re.match(r"\s*ihp_latch", line) and cell.kind == "logic":
            cell.kind = "latch"
        elif words[0] == "endmodule":
            cell = None
    for cell in cells.values():
        if "lgcp" in cell.name:
            cell.kind = "clock_gate"
        elif re.match(r"sg13g2_(buf|dlygate)", cell.name):
            cell.kind = "buffer"
        elif re.match(r"sg13g2_inv_", cell.name):
            cell.kind = "inverter"
    sram = Cell(SRAM_NAME)
    sram.kind = "macro"
    sram.outputs = ["A_DOUT"]
    cells[SRAM_NAME] = sram
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def parse_netlist(path):
    """Flat structural Verilog as written by OpenROAD: modules, ports, instances and assigns."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    widths = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(net_name(tokens[1]))
            modules[module.name] = module
            widths = {}
            continue
        if module is None:
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = net_name(token)
                widths[name] = (msb, lsb)
                if tokens[0] != "wire":
                    module.ports[name] = (tokens[0], bits(name, msb, lsb))
            continue
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left = expand(tokens[1:equal], widths)
            right = expand(tokens[equal + 1:], widths)
            module.assigns.extend(zip(left, right))
            continue
        cell, instance = tokens[0], net_name(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expand(tokens[start + 1:end], widths)
                index = end + 1
            else:
                index += 1
        module.instances[instance] = (cell, pins)
    return modules


def read_ports(path, top):
    """Ports of one module, read from its declarations alone."""
    module = None
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", open(path).read(), flags=re.S)
    for statement in re.sub(r"//[^\n]*", "", text).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule" and module:
            return module
        if "module" in tokens[:2]:
            name = net_name(tokens[tokens.index("module") + 1])
            module = Module(name) if name == top else None
            continue
        if module and tokens[0] in ("input", "output", "inout"):
            msb = lsb = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for token in rest:
                if token != ",":
                    module.ports[net_name(token)] = (tokens[0], bits(net_name(token), msb, lsb))
    if module:
        return module
    raise SystemExit(f"netlist: no module {top} in {path}")


def expand(tokens, widths):
    """Bits of a connection, most significant first."""
    result = []
    index = 0
    tokens = [t for t in tokens if t not in ("{", "}", ",")]
    while index < len(tokens):
        token = tokens[index]
        if re.match(r"\d+'[bB]", token):
            value = token.split("'")[1][1:].replace("_", "")
            size = int(token.split("'")[0])
            result.extend(f"1'b{c}" for c in value.rjust(size, "0"))
            index += 1
            continue
        name = net_name(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                result.extend(bits(name, int(tokens[index + 2]), int(tokens[index + 4])))
                index += 6
            else:
                result.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        msb, lsb = widths.get(name, (None, None))
        result.extend(bits(name, msb, lsb))
        index += 1
    return result


def drivers(module, cells, blocks):
    """Map of each net to its driver: ('port', bit), ('cell', instance, pin, bit index) or ('assign', net)."""
    result = {}
    for name, (direction, port_bits) in module.ports.items():
        if direction == "input":
            for bit in port_bits:
                result[bit] = ("port", bit)
    for instance, (cell, pins) in module.instances.items():
        if cell in cells:
            outputs = cells[cell].outputs
        elif cell in blocks:
            outputs = blocks[cell]["outputs"]
        else:
            raise SystemExit(f"netlist: unknown cell {cell} ({instance})")
        for pin in outputs:
            for position, net in enumerate(pins.get(pin, [])):
                result[net] = ("cell", instance, pin, position)
    for left, right in module.assigns:
        result[left] = ("assign", right)
    return result

