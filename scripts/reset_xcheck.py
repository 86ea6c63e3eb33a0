#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py   Host outputs known after reset, four-state simulation
# ============================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

# Reset is held for 200 ns, over 100 ns and two periods of every clock. The
# outputs are judged from 100 ns after its release (ten core cycles, over
# three core and two host clock cycles) to the end of the run.
RESET_NS = 200
SETTLE_NS = 100
RUN_NS = 4000
HOST_PERIOD_NS = 18.866

TESTBENCH = """\
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic        clk = 0;
  logic        fe_clk = 0;
  logic        hc_clk = 0;
  logic        rst_n = 0;
  logic        hc_rst_n = 0;
  logic [7:0]  fe_bits = 0;
  logic [7:0]  fe_wob = 0;
  logic        fe_lpp = 0;
  wire         ho_clk;
  wire         ho_valid;
  wire         ho_start;
  wire  [15:0] ho_data;
  int          unknown = 0;
  int          samples = 0;
  int          host_edges = 0;
  int unsigned state = 32'h1234_5678;

  efmd_chip dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .fe_clk(fe_clk), .fe_bits(fe_bits), .fe_wob(fe_wob), .fe_lpp(fe_lpp),
    .hc_clk(hc_clk), .hc_rst_n(hc_rst_n), .hc_valid(1'b0), .hc_data(4'h0),
    .ho_clk(ho_clk), .ho_valid(ho_valid), .ho_start(ho_start), .ho_data(ho_data));

  always #4.7165 clk = ~clk;
  always #9.55 fe_clk = ~fe_clk;
  always #20.0 hc_clk = ~hc_clk;

  // Front-end words change after each fe_clk edge, from a fixed sequence
  always @(posedge fe_clk) begin
    #2;
    state = state * 1664525 + 1013904223;
    {{fe_lpp, fe_wob, fe_bits}} = state[31:15];
  end

  always @(posedge ho_clk)
    if (rst_n)
      host_edges++;

  initial begin
    #{reset};
    rst_n = 1;
    hc_rst_n = 1;
    #{settle};
    repeat ({samples}) begin
      samples++;
      if ($isunknown({{ho_clk, ho_valid, ho_start}}) || (ho_valid === 1'b0 && $isunknown(ho_data))) begin
        unknown++;
        if (unknown <= 10)
          $display("UNKNOWN at %0.1f ns: ho_clk=%b ho_valid=%b ho_start=%b ho_data=%b", $realtime, ho_clk, ho_valid, ho_start, ho_data);
      end
      #0.5;
    end
    $display("XCHECK RESULT %0d samples %0d unknown %0d edges", samples, unknown, host_edges);
    $finish;
  end

endmodule
"""


def fail(label, text):
    print(f"FAIL  reset_xcheck {label}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Simulate reset in four states and look for unknown host outputs.")
    parser.add_argument("--label", default="netlist", help="name of the design in the messages, e.g. rtl")
    parser.add_argument("--sources", nargs="+", default=["build/pnr/results/6_final.v"], help="RTL files or a netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--options", default="", help="simulator options")
    parser.add_argument("--work", default="build/own/xcheck")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for source in args.sources:
        if not pathlib.Path(source).is_file():
            fail(args.label, f"no source {source}")
    work = pathlib.Path(args.work).resolve() / args.label
    work.mkdir(parents=True, exist_ok=True)
    samples = int((RUN_NS - RESET_NS - SETTLE_NS) / 0.5)
    bench = work / "reset_xcheck_tb.sv"
    bench.write_text(TESTBENCH.format(reset=RESET_NS, settle=SETTLE_NS, samples=samples))

    command = shlex.split(args.simulator) + shlex.split(args.options) + ["--top", "reset_xcheck_tb", str(bench)]
    command += args.sources
    for model in args.models:
        command += ["-v", model]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(args.label, f"simulation ran past {args.timeout} s")
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN"):
            print(line)
    result = re.search(r"XCHECK RESULT (\d+) samples (\d+) unknown (\d+) edges", run.stdout)
    if run.returncode != 0 or not result:
        fail(args.label, f"simulation ended with code {run.returncode} and no result (log {work}/simulation.log)")
    if int(result.group(1)) != samples or int(result.group(2)):
        fail(args.label, f"{result.group(2)} of {result.group(1)} samples with an unknown host output")
    edges = int(result.group(3))
    expected_edges = int((RUN_NS - RESET_NS) / HOST_PERIOD_NS)
    if abs(edges - expected_edges) > 2:
        fail(args.label, f"ho_clk rose {edges} times after reset, not about {expected_edges}")
    print(f"PASS  reset_xcheck {args.label}: ho_clk, ho_valid, ho_start, and ho_data while ho_valid is low, known in "
          f"{samples} samples from {SETTLE_NS} ns after reset release to {RUN_NS} ns, ho_clk rose {edges} times")


if __name__ == "__main__":
    main()
