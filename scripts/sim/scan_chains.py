#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

MAX_CHAIN = 500


class Tracer:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = netlist.drivers(module, cells, blocks)
        self.errors = []

    def source(self, net):
        """Driving port or cell behind buffers and inverters, and the inversion on the way."""
        parity = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), parity
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return driver, parity
            cell, pins = self.module.instances[driver[1]]
            kind = self.cells[cell].kind if cell in self.cells else "block"
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = pins["A"][0]
                continue
            return driver, parity
        return ("loop", net), parity

    def clock_root(self, net):
        """Clock port behind buffers, inverters and clock gates, and whether it arrives inverted."""
        parity = 0
        for _ in range(100):
            driver, inverted = self.source(net)
            parity ^= inverted
            if driver[0] != "cell":
                return driver[1], parity
            cell, pins = self.module.instances[driver[1]]
            if self.cells.get(cell) and self.cells[cell].kind == "clock_gate":
                net = pins["CLK"][0]
                continue
            return f"{cell} {driver[1]}", parity
        return net, parity

    def trace(self, index, scan_in, scan_out, scan_en):
        """Walk chain `index` from its scan output back to its scan input."""
        elements = []
        parity = 0
        net = scan_out[index]
        while True:
            driver, inverted = self.source(net)
            parity ^= inverted
            if driver[0] == "port":
                if driver[1] != scan_in[index]:
                    self.errors.append(f"chain {index} starts at port {driver[1]}, not {scan_in[index]}")
                break
            if driver[0] != "cell":
                self.errors.append(f"chain {index} meets {driver[0]} net {driver[1]}")
                break
            instance, pin, position = driver[1], driver[2], driver[3]
            cell, pins = self.module.instances[instance]
            if cell in self.blocks:
                block = self.blocks[cell]
                chain = block["out_index"][position]
                elements.append({"block": instance, "chain": chain, "length": block["chains"][chain]["length"]})
                parity ^= block["chains"][chain]["parity"]
                net = pins["scan_in"][block["in_position"][chain]]
                continue
            kind = self.cells[cell].kind
            if kind == "flop":
                if "SCD" not in pins:
                    self.errors.append(f"chain {index} passes non-scan flop {instance} ({cell})")
                    break
                enable, enable_parity = self.source(pins["SCE"][0])
                if enable != ("port", scan_en) or enable_parity:
                    self.errors.append(f"chain {index}: scan enable of {instance} comes from {enable[1]}, not {scan_en}")
                parity ^= pin == "Q_N"
                clock, inverted = self.clock_root(pins["CLK"][0])
                elements.append({"flop": instance, "clock": clock, "edge": "fall" if inverted else "rise"})
                net = pins["SCD"][0]
            elif kind == "latch":
                gate = "GATE_N" if "GATE_N" in pins else "GATE"
                clock, inverted = self.clock_root(pins[gate][0])
                low = (gate == "GATE_N") != bool(inverted)
                elements.append({"latch": instance, "clock": clock, "edge": "low" if low else "high"})
                net = pins["D"][0]
            else:
                self.errors.append(f"chain {index} meets {cell} {instance} (pin {pin}), which is no scan cell")
                break
            if len(elements) > 100000:
                self.errors.append(f"chain {index} does not end")
                break
        elements.reverse()
        return elements, parity


def shift_cycles(edges):
    """Shift clocks from scan_in to scan_out through stages of the given edges.

    Time counts half periods from a rising edge: the bit is applied in the high
    phase after it, a flop takes it at its next edge and a latch passes it in its
    open phase. The bit can be read at scan_out from the first rising edge after
    it arrives.
    """
    time = 0.5
    for edge in edges:
        if edge == "rise":
            time = 2 * (int(time) // 2 + 1)
        elif edge == "fall":
            time = 2 * (int((time - 1) // 2) + 1) + 1
        elif edge in ("low", "high"):
            open_now = (int(time) % 2 == 1) == (edge == "low")
            if not open_now:
                time = int(time) + 1
    return int(-(-time // 2)) if time >= 1 else 0


def port_bits(module, name):
    if name not in module.ports:
        raise SystemExit(f"scan: {module.name} has no port {name}")
    msb_first = module.ports[name][1]
    return list(reversed(msb_first))


def trace_module(path, top, cells, blocks):
    modules = netlist.parse_netlist(path)
    if top not in modules:
        raise SystemExit(f"scan: no module {top} in {path}")
    module = modules[top]
    tracer = Tracer(module, cells, blocks)
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    chains = []
    on_chain = {}
    for index in range(len(scan_out)):
        elements, parity = tracer.trace(index, scan_in, scan_out, "scan_en")
        edges = []
        previous_clock = None
        for element in elements:
            if "block" in element:
                edges.extend(blocks[module.instances[element["block"]][0]]["chains"][element["chain"]]["edges"])
            else:
                edges.append(element["edge"])
            if "flop" in element:
                if element["flop"] in on_chain:
                    tracer.errors.append(f"{element['flop']} is on chains {on_chain[element['flop']]} and {index}")
                on_chain[element["flop"]] = index
                if previous_clock is not None and element["clock"] != previous_clock:
                    tracer.errors.append(
                        f"chain {index} changes clock from {previous_clock} to {element['clock']} at {element['flop']} without a lockup latch")
                previous_clock = element["clock"]
            elif "latch" in element:
                on_chain[element["latch"]] = index
                previous_clock = None
            else:
                previous_clock = None
        length = shift_cycles(edges)
        count = sum(1 for edge in edges if edge in ("rise", "fall"))
        if count > MAX_CHAIN:
            tracer.errors.append(f"chain {index} holds {count} flops, over {MAX_CHAIN}")
        chains.append({"index": index, "length": length, "flops": count, "parity": parity, "edges": edges,
                       "elements": elements})

    flops = [i for i, (c, _) in module.instances.items() if c in cells and cells[c].kind in ("flop", "latch")]
    off_chain = sorted(set(flops) - set(on_chain))
    for instance in off_chain[:10]:
        tracer.errors.append(f"{module.instances[instance][0]} {instance} is on no chain")
    if len(off_chain) > 10:
        tracer.errors.append(f"{len(off_chain)} flops and latches in all are on no chain")
    # chain n s + c of the top is chain c of block instance s
    for chain in chains:
        for element in chain["elements"]:
            if "block" in element:
                number = re.search(r"(\d+)$", element["block"])
                width = len(blocks[module.instances[element["block"]][0]]["chains"])
                if number and chain["index"] != width * int(number.group(1)) + element["chain"]:
                    tracer.errors.append(f"chain {chain['index']} passes chain {element['chain']} of {element['block']}")
    for instance, (cell, _) in module.instances.items():
        if cell in blocks:
            used = {e["chain"] for c in chains for e in c["elements"] if e.get("block") == instance}
            for chain in sorted(set(range(len(blocks[cell]["chains"]))) - used):
                tracer.errors.append(f"chain {chain} of {instance} is on no chain of {top}")

    in_position = {}
    out_index = {}
    msb_in = module.ports["scan_in"][1]
    msb_out = module.ports["scan_out"][1]
    for index in range(len(scan_in)):
        in_position[index] = msb_in.index(scan_in[index])
        out_index[msb_out.index(scan_out[index])] = index
    return {
        "netlist": path,
        "module": top,
        "chains": chains,
        "flops": len(flops),
        "errors": tracer.errors,
        "in_position": in_position,
        "out_index": out_index,
        "outputs": [p for p, (d, _) in module.ports.items() if d == "output"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a block instantiated by the top")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = netlist.read_cells()
    blocks = {}
    for item in args.block:
        name, path = item.split("=", 1)
        blocks[name] = trace_module(path, name, cells, {})
    result = trace_module(args.netlist, args.top, cells, blocks)
    result["blocks"] = blocks

    errors = [f"{name}: {e}" for name, block in blocks.items() for e in block["errors"]] + result["errors"]
    for name, block in list(blocks.items()) + [(args.top, result)]:
        lengths = [c["length"] for c in block["chains"]]
        print(f"scan {name}: {len(lengths)} chains, {block['flops']} flops and latches, "
              f"lengths {min(lengths)} to {max(lengths)} ({block['netlist']})")
    for chain in result["chains"]:
        through = [f"{e['block']}.{e['chain']}" for e in chain["elements"] if "block" in e]
        own = sum(1 for e in chain["elements"] if "flop" in e)
        falling = sum(1 for e in chain["elements"] if e.get("edge") == "fall")
        latches = sum(1 for e in chain["elements"] if "latch" in e)
        parts = f"{own} own flops" + (f", {falling} on the falling edge" if falling else "") + (f", {latches} lockup latches" if latches else "") + (f", through {' '.join(through)}" if through else "")
        print(f"scan chain {chain['index']}: {chain['length']} shift stages ({parts})"
              + (", inverting" if chain["parity"] else ""))
    for error in errors[:50]:
        print(f"scan ERROR {error}")
    if len(errors) > 50:
        print(f"scan ERROR ... {len(errors) - 50} more")
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
