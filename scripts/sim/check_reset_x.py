#!/usr/bin/env python3
import argparse
import os
import re

import netlist
import sim_common

# control outputs by clock domain; the rest of the outputs are reported only
CONTROLS = {
    "jtf_top": {
        "core": ["cand_frame"] + [f"cand_data[{12 * i + 11}]" for i in range(8)],
        "fab": ["ahb_hreadyout", "ahb_hresp"],
        "tap": ["tdo"],
    },
    "jtf_sector": {
        "core": ["load_ready", "map_frame"] + [f"bist_fail[{i}]" for i in range(4)],
    },
}

# minimum reset lengths in cycles of the domain's clock, and half periods in ns
DOMAINS = {
    "core": ("core_clk", 16, "4.1583"),
    "fab": ("fab_clk", 8, "10"),
    "tap": ("tck", 4, "20"),
}
RESET_OF = {"core_rst_n": "core", "rst_n": "core", "fab_rst_n": "fab", "trst_n": "tap"}
AFTER = 200


def testbench(module, hready):
    controls = CONTROLS[module.name]
    clocks = [c for c in sim_common.CLOCKS if c in module.ports]
    resets = [r for r in RESET_OF if r in module.ports]
    outputs = {name: bits for name, (direction, bits) in module.ports.items() if direction == "output"}

    def connect(name, direction, width):
        if direction == "output":
            return name
        if name in clocks or name in resets or name in ("seg_frame", "tms"):
            return name
        # default: HREADY is high in reset, as an interconnect's default slave drives it, and then this slave's
        # own HREADYOUT. own: a slave alone on its bus, with HREADY its own HREADYOUT from the start.
        if name == "ahb_hready":
            return "ahb_hreadyout" if hready == "own" else "released_fab ? ahb_hreadyout : 1'b1"
        return f"{width}'d0"

    ports = sim_common.instance_ports(module, connect)
    declarations = "\n".join(f"  wire [{len(bits) - 1}:0] {name};" for name, bits in outputs.items())
    clock_lines = "\n".join(f"  logic {c} = 1'b0;\n  always #{DOMAINS[d][2]} {c} = ~{c};"
                            for d, (c, _, _) in DOMAINS.items() if c in clocks)
    reset_lines = "\n".join(f"  logic {r} = 1'b0;" for r in resets)
    release = []
    for reset in resets:
        domain = RESET_OF[reset]
        clock, cycles, _ = DOMAINS[domain]
        release.append(f"""    begin
      repeat ({cycles}) @(negedge {clock});
      {reset} = 1'b1;
      released_{domain} = 1'b1;
      $display("reset {reset} released at %0t after {cycles} cycles of {clock}", $time);
    end""")
    flags = "\n".join(f"  bit released_{d} = 1'b0;" for d in controls)
    checks = []
    for domain, names in controls.items():
        clock = DOMAINS[domain][0]
        for name in names:
            checks.append(f"""  always @(negedge {clock}) begin
    if (released_{domain} && $isunknown({name})) begin
      if (unknown_{domain}_{sanitize(name)} == 0) begin
        $display("unknown control {name} = %b at %0t", {name}, $time);
      end
      unknown_{domain}_{sanitize(name)}++;
      failures++;
    end
  end""")
    counters = "\n".join(f"  int unknown_{d}_{sanitize(n)} = 0;" for d, names in controls.items() for n in names)
    data_report = "\n".join(
        f"    count = 0;\n    for (int i = 0; i < {len(bits)}; i++) if ($isunknown({name}[i])) count++;\n"
        f"    $display(\"data output {name}: %0d of {len(bits)} bits unknown at the end\", count);"
        for name, bits in outputs.items() if not set(bits) <= set(sum(controls.values(), [])))
    main_clock = DOMAINS["core"][0]
    return f"""`timescale 1ns/10ps
module reset_x_tb;
{clock_lines}
{reset_lines}
  logic seg_frame = 1'b0;
  logic tms = 1'b1;
{declarations}
{flags}
{counters}
  int failures = 0;
  int slot = 0;
  int count;

  {module.name} dut (
{ports}
  );

  always @(negedge {main_clock}) begin
    seg_frame <= slot == 0;
    slot <= slot == 2 ? 0 : slot + 1;
  end

{chr(10).join(checks)}

  initial begin
    $timeformat(-9, 1, " ns", 0);
    fork
{chr(10).join(release)}
    join
    repeat ({AFTER}) @(negedge {main_clock});
{data_report}
    if (failures == 0) begin
      $display("RESET PASS no control output unknown after reset, {AFTER} core cycles checked");
    end else begin
      $display("RESET FAIL %0d unknown control samples", failures);
    end
    $finish;
  end
endmodule
"""


def sanitize(name):
    return re.sub(r"\W", "_", name)


def apply_edits(source, target, edits):
    """Reconnect pins of named instances in a copy of the netlist."""
    lines = open(source).read().split("\n")
    for pattern, pin, value in edits:
        matches = []
        for index, line in enumerate(lines):
            header = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s+\(", line)
            if header and netlist.net_name(header.group(2)) == pattern:
                matches.append(index)
        if len(matches) != 1:
            sim_common.fail(f"edit {pattern} matches {len(matches)} instances")
        index = matches[0]
        while True:
            edited = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({value})", lines[index])
            if edited != lines[index]:
                lines[index] = edited
                print(f"edit: {lines[matches[0]].split('(')[0].strip()} pin {pin} to {value}")
                break
            if lines[index].rstrip().endswith(");"):
                sim_common.fail(f"edit {pattern}: no pin {pin}")
            index += 1
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--edits", help="file of INSTANCE PIN VALUE lines applied to a copy of the first netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--hready", choices=["default", "own"], default="default",
                        help="ahb_hready high until fab_rst_n rises, or ahb_hreadyout throughout")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    paths = [args.netlist] + [b.split("=", 1)[1] for b in args.block]
    sim_common.need_files(paths + sim_common.SRAM_MODELS + [sim_common.UDP])
    print(f"reset x on {' '.join(paths)}, ahb_hready {args.hready}")
    if args.edits:
        edits = [line.split() for line in open(args.edits) if line.strip() and not line.startswith("#")]
        edited = os.path.join(args.out, "edited.v")
        apply_edits(args.netlist, edited, edits)
        paths[0] = edited

    module = netlist.read_ports(paths[0], args.top)
    models = os.path.join(args.out, "cells.v")
    sim_common.cell_models(models)
    bench = os.path.join(args.out, "reset_x_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(module, args.hready))
    sources = [bench, models, sim_common.UDP] + sim_common.SRAM_MODELS + paths
    seconds = sim_common.iverilog("reset_x_tb", sources, args.out, os.path.join(args.out, "build.log"), args.timeout)
    print(f"iverilog {seconds:.0f} s")
    log = os.path.join(args.out, "sim.log")
    seconds = sim_common.run(["vvp", "-n", os.path.join(args.out, "sim.vvp")], log, args.timeout)
    print(f"simulation {seconds:.0f} s")
    lines = open(log).read().splitlines()
    for line in lines:
        if re.match(r"(reset|unknown|data output|RESET)", line):
            print(line)
    if any(line.startswith("RESET PASS") for line in lines):
        print("PASS reset x")
        return
    sim_common.fail("reset x" if any(line.startswith("RESET FAIL") for line in lines) else "the simulation gave no verdict")


if __name__ == "__main__":
    main()
