#!/usr/bin/env python3
# ============================================================================
# clock_tree.py   Skew and insertion delay of the core clock
# ============================================================================

import argparse
import csv
import os
import pathlib
import shlex
import subprocess
import sys

CHECK = "clock_tree"
SKEW_NS = 0.6
INSERTION_NS = 3.5
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Liberty of the cells, pads and SRAMs at each corner, by sign-off's names
CORNERS = {
    "slow_1p08V_125C": ["sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                        "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
                        f"sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"],
    "typ_1p20V_25C": ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                      "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                      f"sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib"],
    "fast_1p32V_m40C": ["sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                        "sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
                        f"sg13g2_sram/lib/{SRAM}_fast_1p32V_m55C.lib"],
}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc", "bist": "constraints/bist.sdc",
         "capture": "constraints/capture.sdc"}


def fail(text):
    print(f"FAIL  {CHECK}: {text}")
    sys.exit(1)


def dump_pins(args, corner, mode, work, sdc=None):
    # One timer session for each corner and mode, as sign-off reads them
    out = work / f"{mode}_{corner}.tsv"
    spef = ""
    if args.spef:
        spef = pathlib.Path(args.spef.format(corner=corner))
        if not spef.is_file():
            fail(f"no parasitics {spef}")
    environment = dict(os.environ,
                       CLOCK_LEFS=" ".join(args.lefs), CLOCK_LIBS=" ".join(str(KIT / lib) for lib in CORNERS[corner]),
                       CLOCK_LAYOUT=args.layout, CLOCK_SDC=sdc or MODES[mode], CLOCK_SPEF=str(spef), CLOCK_RC=args.rc,
                       CLOCK_LAYERS=args.signal_layers, CLOCK_OUT=str(out))
    command = shlex.split(args.tool) + [str(pathlib.Path(__file__).with_name("clock_pins.tcl"))]
    log = work / f"{mode}_{corner}.log"
    out.unlink(missing_ok=True)
    try:
        run = subprocess.run(command, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{mode} {corner}: timer session ran past {args.timeout} s")
    if run.returncode != 0 or not out.is_file():
        errors = [line.strip() for line in open(log) if line.startswith("Error")]
        fail(f"{mode} {corner}: timer session ended with code {run.returncode} (log {log})"
             + (f": {errors[-1]}" if errors else ""))
    return out


def read_pins(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        fail(f"no clock pins in {path}")
    return rows


def arrivals(rows, source, kind, path):
    values = []
    for row in rows:
        if row["source"] == source and row["kind"] == kind:
            if row["late_rise_ns"] == "-":
                fail(f"{path}: no arrival at {row['pin']}")
            values.append((float(row["late_rise_ns"]), row["pin"]))
    return values


def spread(values):
    early, late = min(values), max(values)
    return early, late, late[0] - early[0]


def judge(rows, path):
    # The target covers every sink of the core tree: its registers and the
    # SRAM clock pins, which the tree leads on purpose. The registers behind
    # the test clock mux belong to clk_div and are left out.
    registers = arrivals(rows, "clk_core", "register", path)
    srams = arrivals(rows, "clk_core", "macro", path)
    if not registers:
        fail(f"{path}: no register clock pins of clk_core")
    if not srams:
        fail(f"{path}: no SRAM clock pins of clk_core")
    lead = sum(v for v, _ in registers) / len(registers) - sum(v for v, _ in srams) / len(srams)
    return spread(registers), spread(srams), spread(registers + srams), lead, len(registers), len(srams)


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of the core clock at each corner and mode.")
    parser.add_argument("--layout", default="build/pnr/results/6_final.def", help="DEF or database (.odb) after the tree")
    parser.add_argument("--lefs", nargs="+", help="technology, cell, pad and SRAM LEF")
    parser.add_argument("--rc", help="layer RC settings for estimated parasitics")
    parser.add_argument("--spef", help="SPEF of each corner, with {corner} for its name; estimated without it")
    parser.add_argument("--signal-layers", default="Metal1-TopMetal1", help="routing layers for estimates")
    parser.add_argument("--tool", help="timer command")
    parser.add_argument("--dumps", help="folder of clock pin tables (MODE_CORNER.tsv) to judge instead of a timer run")
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--work", default="build/own/clocks")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if args.dumps:
        source = f"clock pin tables in {args.dumps}"
    else:
        if not (args.lefs and args.rc and args.tool):
            fail("a timer run needs --lefs, --rc and --tool")
        if not pathlib.Path(args.layout).is_file():
            fail(f"no layout {args.layout}")
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        source = f"{args.layout}, " + (f"parasitics from {args.spef}" if args.spef else "parasitics estimated from placement")
    print(f"clock_tree: {source}")
    print("Late arrivals of the rising clk_core edge from the clk port, ns. Skew is judged over every core sink,")
    print("the registers and the SRAM clock pins; the register spread alone is the tree variation.")
    print(f"{'mode':<7} {'corner':<16} {'regs':>5} {'reg min':>8} {'reg max':>8} {'spread':>6} {'srams':>5} "
          f"{'sram min':>8} {'sram max':>8} {'lead':>6} {'skew':>6} {'insert':>6}  result")
    misses = []
    for mode in args.modes:
        for corner in args.corners:
            if args.dumps:
                path = pathlib.Path(args.dumps) / f"{mode}_{corner}.tsv"
                if not path.is_file():
                    fail(f"no clock pin table {path}")
            else:
                path = dump_pins(args, corner, mode, work)
            registers, srams, sinks, lead, register_count, sram_count = judge(read_pins(path), path)
            skew, latest = sinks[2], sinks[1]
            missed = []
            if skew > SKEW_NS:
                missed.append(f"skew {skew:.3f} > {SKEW_NS}")
            if latest[0] > INSERTION_NS:
                missed.append(f"insertion {latest[0]:.3f} > {INSERTION_NS}")
            print(f"{mode:<7} {corner:<16} {register_count:>5} {registers[0][0]:>8.3f} {registers[1][0]:>8.3f} "
                  f"{registers[2]:>6.3f} {sram_count:>5} {srams[0][0]:>8.3f} {srams[1][0]:>8.3f} {lead:>6.3f} "
                  f"{skew:>6.3f} {latest[0]:>6.3f}  " + ("ok" if not missed else "MISS"))
            if missed:
                misses.append(f"{mode} {corner}: {', '.join(missed)} (earliest {sinks[0][1]}, latest {latest[1]})")
    for miss in misses:
        print(f"  {miss}")
    pairs = len(args.modes) * len(args.corners)
    if misses:
        fail(f"{len(misses)} of {pairs} mode and corner pairs miss skew {SKEW_NS} ns or insertion {INSERTION_NS} ns")
    print(f"PASS  clock_tree: skew over registers and SRAM clock pins within {SKEW_NS} ns and insertion within "
          f"{INSERTION_NS} ns in {pairs} mode and corner pair" + ("s" if pairs > 1 else ""))


if __name__ == "__main__":
    main()
