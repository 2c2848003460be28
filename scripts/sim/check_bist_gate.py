#!/usr/bin/env python3
import argparse
import os
import re

import netlist
import sim_common

OPERATIONS = 5120
POLLS = 80


def sram_instance(sector, superlayer):
    return f"u_sector{sector}.\\superlayer[{superlayer}].u_table.u_sram "


WATCHED = sram_instance(0, 0)


def testbench(module, stuck):
    def connect(name, direction, width):
        if direction == "output":
            return name if name == "tdo" else None
        if name in sim_common.CLOCKS or name in sim_common.RESETS or name in ("tms", "tdi", "seg_frame"):
            return name
        if name == "ahb_hready":
            return "1'b1"
        return f"{width}'d0"

    ports = sim_common.instance_ports(module, connect)
    planted = "\n".join(f"  defparam dut.{instance}.STUCK = 1'b1;" for instance in stuck)
    return f"""`timescale 1ns/10ps
module bist_tb;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic seg_frame = 1'b0;
  wire tdo;
  logic [17:0] status;
  logic [63:0] shifted;
  int slot = 0;
  int operations = 0;
  int polls;
  bit running_seen = 1'b0;

  {module.name} dut (
{ports}
  );
{planted}

  always #4.1583 core_clk = ~core_clk;
  always #10 fab_clk = ~fab_clk;
  always #20 tck = ~tck;

  // crossings run on, with no segment, through the whole test
  always @(negedge core_clk) begin
    seg_frame <= slot == 0;
    slot <= slot == 2 ? 0 : slot + 1;
  end

  // March C- operations seen at one SRAM's BIST port
  always @(posedge core_clk) begin
    if (dut.{WATCHED}.A_BIST_EN === 1'b1 && dut.{WATCHED}.A_BIST_MEN === 1'b1) begin
      operations++;
    end
  end

  task automatic tap_step(logic mode, logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_dr(int n, logic [63:0] din, output logic [63:0] dout);
    logic out;
    dout = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1, din[i], out);
      dout[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic read_status();
    tap_ir(IR_MBIST_STATUS);
    tap_dr(18, 64'd0, shifted);
    status = shifted[17:0];
  endtask

  initial begin
    logic out;
    $timeformat(-9, 1, " ns", 0);

    // resets past their minimum lengths, released at their own clocks
    repeat (5) @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);

    read_status();
    $display("bist status before the request %b", status);
    if (status !== 18'd0) begin
      $display("BIST FAIL status %b before the request, expected 0", status);
      $finish;
    end

    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'd1, shifted);
    $display("bist request set at %0t", $time);

    polls = 0;
    do begin
      read_status();
      polls++;
      if (status[1] === 1'b1) begin
        running_seen = 1'b1;
      end
    end while (status[0] !== 1'b1 && polls < {POLLS});
    $display("bist status %b after %0d polls at %0t, %0d operations at {WATCHED.strip()}", status, polls, $time,
             operations);

    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 4; l++) begin
        if (status[2 + 4 * s + l] !== 1'b0) begin
          $display("bist fail bit %0d: sector %0d superlayer %0d reads %b", 2 + 4 * s + l, s, l, status[2 + 4 * s + l]);
        end
      end
    end
    if (status[0] !== 1'b1) begin
      $display("BIST FAIL not done after %0d polls", polls);
    end else if (!running_seen) begin
      $display("BIST FAIL running was never shown");
    end else if (operations != {OPERATIONS}) begin
      $display("BIST FAIL %0d operations at one SRAM, expected {OPERATIONS}", operations);
    end else if (status !== 18'd1) begin
      $display("BIST FAIL status %b, expected done alone", status);
    end else begin
      $display("BIST PASS March C- done, {OPERATIONS} operations, no fail bit");
    end

    // clearing the request clears done
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'd0, shifted);
    read_status();
    $display("bist status after the request is cleared %b", status);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of jtf_top")
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST, the sector's netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sram-model", help="an SRAM model in place of the kit's")
    parser.add_argument("--stuck", action="append", default=[], help="SECTOR:SUPERLAYER of an SRAM whose model plants its fault")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    paths = [args.netlist] + [b.split("=", 1)[1] for b in args.block]
    sram_models = sim_common.SRAM_MODELS
    if args.sram_model:
        sram_models = [sim_common.SRAM_MODELS[0], args.sram_model]
    sim_common.need_files(paths + sram_models + [sim_common.UDP])
    print(f"bist on {' '.join(paths)} with {sram_models[-1]}")

    module = netlist.read_ports(args.netlist, "jtf_top")
    models = os.path.join(args.out, "cells.v")
    sim_common.cell_models(models)
    bench = os.path.join(args.out, "bist_tb.sv")
    stuck = [sram_instance(*item.split(":")) for item in args.stuck]
    with open(bench, "w") as handle:
        handle.write(testbench(module, stuck))
    sources = [bench, models, sim_common.UDP] + sram_models + paths
    seconds = sim_common.iverilog("bist_tb", sources, args.out, os.path.join(args.out, "build.log"), args.timeout)
    print(f"iverilog {seconds:.0f} s")
    log = os.path.join(args.out, "sim.log")
    seconds = sim_common.run(["vvp", "-n", os.path.join(args.out, "sim.vvp")], log, args.timeout)
    print(f"simulation {seconds:.0f} s")
    lines = open(log).read().splitlines()
    for line in lines:
        if re.match(r"(bist|BIST)", line):
            print(line)
    if any(line.startswith("BIST PASS") for line in lines):
        print("PASS bist")
        return
    sim_common.fail("bist" if any(line.startswith("BIST FAIL") for line in lines) else "the simulation gave no verdict")


if __name__ == "__main__":
    main()
