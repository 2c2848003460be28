import os
import subprocess
import sys
import time

import netlist

CLOCKS = ("core_clk", "fab_clk", "tck")
RESETS = ("rst_n", "core_rst_n", "fab_rst_n", "trst_n")
UDP = os.path.join(netlist.CELL_DIR, "sg13g2_udp.v")
SRAM_MODELS = [
    os.path.join(netlist.SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(netlist.SRAM_DIR, netlist.SRAM_NAME + ".v"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in a log; a crash or a time-out fails the check."""
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (log {log})")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    seconds = time.time() - start
    if result.returncode != 0:
        tail = open(log, errors="replace").read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with status {result.returncode} after {seconds:.0f} s (log {log})")
    return seconds


def instance_ports(module, connect):
    """Named port list of the design under test; connect(name, direction, width) gives the expression."""
    items = []
    for name, (direction, bits) in module.ports.items():
        expression = connect(name, direction, len(bits))
        items.append(f"    .{name}({expression if expression is not None else ''})")
    return ",\n".join(items)


def iverilog(top, sources, work, log, timeout, defines=("FUNCTIONAL",)):
    os.makedirs(work, exist_ok=True)
    command = ["iverilog", "-g2012", "-s", top, "-o", os.path.join(work, "sim.vvp")] + [f"-D{d}" for d in defines] + sources
    return run(command, log, timeout)


# Icarus runs the zero-delay clock tree in delta steps, so a flop behind more
# buffers would take its neighbour's new value. A small delay on every flop and
# latch output keeps each capture on the old one.
Q_DELAY = "0.01"


def cell_models(path):
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"), path, "--q-delay", Q_DELAY]
    subprocess.run(command, check=True)
