#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   Shift simulation through every scan chain of a netlist
# ============================================================================

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

CHAINS = 16
PERIOD_NS = 40
# Tester timing of the scan procedure: inputs at 0 ns, strobe, clock pulse
STROBE_NS = 20
RISE_NS = 24
FALL_NS = 34
FLUSH = [0, 0, 1, 1]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
# Cells that may stand between two links of a chain; repair can put pairs of
# inverters there, so the parity of the inverters is kept
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|inv)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def fail(text):
    print(f"FAIL  scan_shift: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = re.sub(r"//.*", "", path.read_text())
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path} is not a flat netlist of one module")
    cells = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name.strip(), pin))
    if not cells:
        fail(f"no cell instances read from {path}")
    return cells, loads


def next_links(net, cells, loads, inverted=0, seen=None):
    # Scan data pins and test mux inputs reached from a net through buffers
    # and inverters
    seen = seen if seen is not None else set()
    found = []
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell) and pin == "SCD":
            found.append((name, "flop", inverted))
        elif cell.startswith("sg13g2_mux2") and pin == "A1" and "scan_mux" in name:
            found.append((name, "mux", inverted))
        elif PASS_CELLS.match(cell) and pin == "A" and name not in seen:
            seen.add(name)
            output = pins.get("Y") if cell.startswith("sg13g2_inv") else pins.get("X")
            found += next_links(output, cells, loads, inverted ^ cell.startswith("sg13g2_inv"), seen)
    return found


def trace_chains(cells, loads):
    # Chain i enters at fe_bits[i] (fe_wob[i-8]) and leaves through the test
    # mux in front of ho_data[i]
    lengths = []
    parities = []
    for chain in range(CHAINS):
        pad = f"u_pad_fe_bits_{chain}" if chain < 8 else f"u_pad_fe_wob_{chain - 8}"
        if pad not in cells:
            fail(f"no pad {pad} in the netlist")
        net = cells[pad][1].get("p2c")
        count = 0
        parity = 0
        while True:
            links = next_links(net, cells, loads)
            if len(links) != 1:
                fail(f"chain {chain} forks or stops after {count} flip-flops ({len(links)} links: "
                     f"{', '.join(link[0] for link in links[:3]) or 'none'})")
            name, kind, inverted = links[0]
            parity ^= inverted
            if kind == "mux":
                break
            count += 1
            net = cells[name][1].get("Q")
            if count > len(cells):
                fail(f"chain {chain} loops")
        if not re.fullmatch(rf"\\?g_scan_mux\[{chain}\]\.u_scan_mux|u_scan_mux_{chain}", name):
            fail(f"chain {chain} ends at {name}, not at the test mux of ho_data[{chain}]")
        lengths.append(count)
        parities.append(parity)
    return lengths, parities


def report_lengths(path):
    lengths = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line!r}")
        lengths[int(fields[0])] = int(fields[2])
    return [lengths.get(chain) for chain in range(CHAINS)]


# ----------------------------------------------------------------------------
# Patterns and testbench
# ----------------------------------------------------------------------------

def patterns(lengths, parities, seed, strobe_first=False):
    # Each chain gets 0011 repeating for its length plus eight, then random
    # bits for as long again; its output repeats the input after its length.
    # A strobe ahead of the clock sees one shift fewer.
    generator = random.Random(seed)
    cycles = 2 * (max(lengths) + 8)
    streams = []
    for length in lengths:
        flush = [FLUSH[i % 4] for i in range(length + 8)]
        streams.append(flush + [generator.randint(0, 1) for _ in range(cycles - len(flush))])
    stimulus, expected, mask = [], [], []
    for cycle in range(cycles):
        stimulus.append(sum(streams[c][cycle] << c for c in range(CHAINS)))
        after = cycle if strobe_first else cycle + 1
        expected.append(sum((streams[c][after - lengths[c]] ^ parities[c]) << c for c in range(CHAINS) if after >= lengths[c]))
        mask.append(sum(1 << c for c in range(CHAINS) if after >= lengths[c]))
    return cycles, stimulus, expected, mask


COMPARE = """\
      for (int chain = 0; chain < 16; chain++) begin
        if (mask[cycle][chain]) begin
          compared++;
          if (ho_data[chain] !== expected[cycle][chain]) begin
            errors++;
            if (errors <= 20)
              $display("MISMATCH chain %0d cycle %0d: ho_data=%b expected %b", chain, cycle + 1, ho_data[chain], expected[cycle][chain]);
          end
        end
      end"""

# Own check: clock rise at half the period, strobe 1 ns before the fall
CYCLE = f"""\
      #({PERIOD_NS} / 2);
      clk = 1;
      fe_clk = 1;
      hc_clk = 1;
      #({PERIOD_NS} / 2 - 1);
{COMPARE}
      #1;
      clk = 0;
      fe_clk = 0;
      hc_clk = 0;"""

# Scan procedure of the tester
PROCEDURE_CYCLE = f"""\
      #{STROBE_NS};
{COMPARE}
      #{RISE_NS - STROBE_NS};
      clk = 1;
      fe_clk = 1;
      hc_clk = 1;
      #{FALL_NS - RISE_NS};
      clk = 0;
      fe_clk = 0;
      hc_clk = 0;
      #{PERIOD_NS - FALL_NS};"""

TESTBENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic        clk = 0;
  logic        fe_clk = 0;
  logic        hc_clk = 0;
  logic [7:0]  fe_bits = 0;
  logic [7:0]  fe_wob = 0;
  wire         ho_clk;
  wire         ho_valid;
  wire         ho_start;
  wire  [15:0] ho_data;
  logic [15:0] stimulus [CYCLES];
  logic [15:0] expected [CYCLES];
  logic [15:0] mask [CYCLES];
  int          errors = 0;
  int          compared = 0;

  efmd_chip dut (
    .clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .fe_clk(fe_clk), .fe_bits(fe_bits), .fe_wob(fe_wob), .fe_lpp(1'b0),
    .hc_clk(hc_clk), .hc_rst_n(1'b1), .hc_valid(1'b0), .hc_data(4'h0),
    .ho_clk(ho_clk), .ho_valid(ho_valid), .ho_start(ho_start), .ho_data(ho_data));

`ifdef FAULT_INJECTION
  `include "fault_force.svh"
`endif

  initial begin
    $readmemh("{work}/stimulus.hex", stimulus);
    $readmemh("{work}/expected.hex", expected);
    $readmemh("{work}/mask.hex", mask);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {{fe_wob, fe_bits}} = stimulus[cycle];
{cycle}
    end
    $display("SCAN RESULT %0d compared %0d errors", compared, errors);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a flat netlist.")
    parser.add_argument("--netlist", default="build/pnr/results/6_final.v")
    parser.add_argument("--sim-netlist", help="netlist to simulate where it differs from the traced one "
                                              "(a copy with a fault branch)")
    parser.add_argument("--fault-folder", help="folder of fault_force.svh, whose force the bench includes")
    parser.add_argument("--chains-report", help="scan report of the layout, whose lengths must agree with the netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--options", default="", help="simulator options for a netlist without timing")
    parser.add_argument("--procedure", action="store_true",
                        help="tester timing of the scan procedure: strobe at 20 ns, clock pulse from 24 to 34 ns")
    parser.add_argument("--sources", nargs="*", default=[], help="more sources of the run, such as a second top")
    parser.add_argument("--work", default="build/own/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    if args.sim_netlist and not pathlib.Path(args.sim_netlist).is_file():
        fail(f"no netlist {args.sim_netlist}")
    cells, loads = read_netlist(netlist)
    lengths, parities = trace_chains(cells, loads)
    print("chain lengths " + " ".join(map(str, lengths)))
    if any(parities):
        print("inverting chains " + " ".join(str(c) for c in range(CHAINS) if parities[c]))
    if args.chains_report:
        listed = report_lengths(pathlib.Path(args.chains_report))
        if listed != lengths:
            fail(f"chain lengths of {args.chains_report} ({listed}) differ from the netlist's")

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cycles, stimulus, expected, mask = patterns(lengths, parities, args.seed, args.procedure)
    for name, values in (("stimulus", stimulus), ("expected", expected), ("mask", mask)):
        (work / f"{name}.hex").write_text("".join(f"{v:04x}\n" for v in values))
    bench = work / "scan_shift_tb.sv"
    cycle = PROCEDURE_CYCLE if args.procedure else CYCLE
    bench.write_text(TESTBENCH.format(cycles=cycles, work=work, cycle=cycle))

    command = shlex.split(args.simulator) + shlex.split(args.options) + ["--top", "scan_shift_tb"]
    if args.fault_folder:
        command += ["-DFAULT_INJECTION", f"+incdir+{pathlib.Path(args.fault_folder).resolve()}"]
    command += [str(bench), *args.sources, str(args.sim_netlist or netlist)]
    for model in args.models:
        command += ["-v", model]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    result = re.search(r"SCAN RESULT (\d+) compared (\d+) errors", run.stdout)
    if run.returncode != 0 or not result:
        fail(f"simulation ended with code {run.returncode} and no result (log {work}/simulation.log)")
    compared, errors = int(result.group(1)), int(result.group(2))
    expected_count = sum(bin(m).count("1") for m in mask)
    if errors or compared != expected_count:
        fail(f"{errors} of {compared} scan-out bits wrong or unknown")
    timing = f" (strobe at {STROBE_NS} ns, clock {RISE_NS} to {FALL_NS} ns)" if args.procedure else ""
    print(f"PASS  scan_shift: {CHAINS} chains, {sum(lengths)} flip-flops, {cycles} shift cycles at {PERIOD_NS} ns"
          f"{timing}, {compared} bits out as shifted in")


if __name__ == "__main__":
    main()
