#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

import netlist
import scan_chains
import sim_common

MARGIN = 128


def testbench(module, chains, seed):
    count = len(chains)
    chain_setup = "\n".join(f"    length[{c['index']}] = {c['length']};\n    parity[{c['index']}] = 1'b{c['parity']};"
                            for c in chains)
    cycles = max(c["length"] for c in chains) + MARGIN

    def connect(name, direction, width):
        if direction == "output":
            return "scan_out" if name == "scan_out" else None
        if name in sim_common.CLOCKS:
            return "clock"
        if name in sim_common.RESETS or name in ("scan_en", "test_mode"):
            return "1'b1"
        if name == "scan_in":
            return "scan_in"
        return f"{width}'d0"

    ports = sim_common.instance_ports(module, connect)
    return f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  int length [CHAINS];
  bit parity [CHAINS];

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  int errors [CHAINS];
  int failed;
  int seed;

  {module.name} dut (
{ports}
  );

  // every clock port at the 40 ns shift clock
  always #20 clock = ~clock;

  initial begin
{chain_setup}
    seed = {seed};
    void'($urandom(seed));
    for (int k = 0; k < CYCLES; k++) begin
      pattern[k] = CHAINS'({{$urandom, $urandom}});
    end

    // each bit goes in and each output is read 10 ns after a rising edge
    @(posedge clock);
    #10;
    for (int k = 0; k < CYCLES; k++) begin
      scan_in = pattern[k];
      @(posedge clock);
      #10;
      observed[k] = scan_out;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      if (length[c] == 0) begin
        $display("chain %0d: no flops, not shifted", c);
        failed++;
        continue;
      end
      for (int k = length[c] - 1; k < CYCLES; k++) begin
        if (observed[k][c] !== (pattern[k - length[c] + 1][c] ^ parity[c])) begin
          if (errors[c] < 3) begin
            $display("chain %0d: bit shifted in at cycle %0d reads %b after %0d cycles, expected %b", c,
                     k - length[c] + 1, observed[k][c], length[c], pattern[k - length[c] + 1][c] ^ parity[c]);
          end
          errors[c]++;
        end
      end
      if (errors[c] != 0) begin
        failed++;
        $display("chain %0d: %0d of %0d bits wrong", c, errors[c], CYCLES - length[c] + 1);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    paths = [args.netlist] + [b.split("=", 1)[1] for b in args.block]
    sim_common.need_files(paths + sim_common.SRAM_MODELS + [sim_common.UDP])
    print(f"scan shift on {' '.join(paths)}")

    # chains traced from the netlist
    trace = [sys.executable, os.path.join(os.path.dirname(__file__), "scan_chains.py"), args.netlist, "--top", args.top,
             "--json", os.path.join(args.out, "chains.json")] + sum((["--block", b] for b in args.block), [])
    traced = subprocess.run(trace, capture_output=True, text=True)
    print(traced.stdout, end="")
    if not os.path.isfile(os.path.join(args.out, "chains.json")):
        print(traced.stderr)
        sim_common.fail("the chains could not be traced")
    result = json.load(open(os.path.join(args.out, "chains.json")))
    trace_failed = traced.returncode != 0

    # shift simulation
    models = os.path.join(args.out, "cells.v")
    sim_common.cell_models(models)
    module = netlist.parse_netlist(args.netlist)[args.top]
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(module, result["chains"], args.seed))
    sources = [bench, models, sim_common.UDP] + sim_common.SRAM_MODELS + paths
    seconds = sim_common.iverilog("scan_shift_tb", sources, args.out, os.path.join(args.out, "build.log"), args.timeout)
    print(f"iverilog {seconds:.0f} s")
    log = os.path.join(args.out, "sim.log")
    seconds = sim_common.run(["vvp", "-n", os.path.join(args.out, "sim.vvp")], log, args.timeout)
    print(f"simulation {seconds:.0f} s")
    lines = open(log).read().splitlines()
    for line in lines:
        if re.match(r"(chain|SCAN)", line):
            print(line)
    passed = any(line.startswith("SCAN PASS") for line in lines)
    if not passed and not any(line.startswith("SCAN FAIL") for line in lines):
        sim_common.fail("the simulation gave no verdict")
    if trace_failed or not passed:
        sim_common.fail("scan shift" + (": chain trace" if trace_failed else "") + (": shift simulation" if not passed else ""))
    print("PASS scan shift")


if __name__ == "__main__":
    main()
