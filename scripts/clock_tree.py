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
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc", "bist": "constraints/bist.sdc"}


def fail(text):
    print(f"FAIL  {CHECK}: {text}")
    sys.exit(1)


def dump_pins(args, corner, mode, work):
    # One timer session for each corner and mode, as sign-off reads them
    out = work / f"{mode}_{corner}.tsv"
    spef = ""
    if args.spef:
        spef = pathlib.Path(args.spef.format(corner=corner))
        if not spef.is_file():
            fail(f"no parasitics {spef}")
    environment = dict(os.environ,
                       CLOCK_LEFS=" ".join(args.lefs), CLOCK_LIBS=" ".join(str(KIT / lib) for lib in CORNERS[corner]),
                       CLOCK_LAYOUT=args.layout, CLOCK_SDC=MODES[mode], CLOCK_SPEF=str(spef), CLOCK_RC=args.rc,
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


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of the core clock at each corner and mode.")
    parser.add_argument("--layout", default="build/pnr/results/6_final.def", help="DEF or database (.odb) after the tree")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell, pad and SRAM LEF")
    parser.add_argument("--rc", required=True, help="layer RC settings for estimated parasitics")
    parser.add_argument("--spef", help="SPEF of each corner, with {corner} for its name; estimated without it")
    parser.add_argument("--signal-layers", default="Metal1-TopMetal1", help="routing layers for estimates")
    parser.add_argument("--tool", required=True, help="timer command")
    parser.add_argument("--work", default="build/own/clocks")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if not pathlib.Path(args.layout).is_file():
        fail(f"no layout {args.layout}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    parasitics = f"parasitics from {args.spef}" if args.spef else "parasitics estimated from placement"
    print(f"clock_tree: {args.layout}, {parasitics}")
    print("Late arrivals of the rising clk_core edge from the clk port, ns; skew is their spread over the registers")
    print(f"{'mode':<6} {'corner':<16} {'regs':>5} {'earliest':>8} {'latest':>8} {'skew':>6} {'srams':>5} "
          f"{'sram min':>8} {'sram max':>8} {'sram lead':>9}  result")
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            path = dump_pins(args, corner, mode, work)
            rows = read_pins(path)
            registers = arrivals(rows, "clk_core", "register", path)
            srams = arrivals(rows, "clk_core", "macro", path)
            if not registers:
                fail(f"{path}: no register clock pins of clk_core")
            early, late = min(registers), max(registers)
            skew = late[0] - early[0]
            mean = sum(v for v, _ in registers) / len(registers)
            sram_text = f"{0:>5} {'-':>8} {'-':>8} {'-':>9}"
            if srams:
                sram_mean = sum(v for v, _ in srams) / len(srams)
                sram_text = f"{len(srams):>5} {min(srams)[0]:>8.3f} {max(srams)[0]:>8.3f} {mean - sram_mean:>9.3f}"
            missed = []
            if skew > SKEW_NS:
                missed.append(f"skew {skew:.3f} > {SKEW_NS}")
            if late[0] > INSERTION_NS:
                missed.append(f"insertion {late[0]:.3f} > {INSERTION_NS}")
            print(f"{mode:<6} {corner:<16} {len(registers):>5} {early[0]:>8.3f} {late[0]:>8.3f} {skew:>6.3f} {sram_text}  "
                  + ("ok" if not missed else "MISS"))
            if missed:
                misses.append(f"{mode} {corner}: {', '.join(missed)} (earliest {early[1]}, latest {late[1]})")
    for miss in misses:
        print(f"  {miss}")
    if misses:
        fail(f"{len(misses)} of {len(MODES) * len(CORNERS)} mode and corner pairs miss skew {SKEW_NS} ns "
             f"or insertion {INSERTION_NS} ns")
    print(f"PASS  clock_tree: skew within {SKEW_NS} ns and insertion within {INSERTION_NS} ns in every mode and corner")


if __name__ == "__main__":
    main()
