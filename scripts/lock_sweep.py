#!/usr/bin/env python3
# ============================================================================
# lock_sweep.py   Wobble lock time from reset over start phases
# ============================================================================

import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import subprocess
import sys
import time

REPO = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import commands  # noqa: E402
import wobble    # noqa: E402

# ============================================================================
# Settings
# ============================================================================

FE_PERIOD      = 19.1
FE_PHASE       = 3.3
HC_PERIOD      = 40.0
RESET_NS       = 100.0
CORE_REFERENCE = 9.433
PERIODS        = (9.433, 9.6, 9.9)
AMPLITUDES     = (40, 127)
FIRST_WORD     = 0x012345

# The release falls into this unit or frame of a word, so every symbol watched is a data symbol
RELEASE_SYMBOL = 10

# Time from rst_n to the first command, and the command spacing of 12 hc_clk cycles
SETTLE_SOFT    = 2000.0
SETTLE_RST     = 200.0
PACKET_NS      = 12 * HC_PERIOD

FORMATS = {
    "plus_r": {
        "samples_per_wobble": wobble.PLUS_R_SPW,
        "symbol_wobbles":     wobble.UNIT_WOBBLES,
        "horizon_symbols":    24,
        "phases":             512,
        "synth":              wobble.synth_plus_r,
    },
    "minus_r": {
        "samples_per_wobble": wobble.MINUS_R_SPW,
        "symbol_wobbles":     wobble.FRAME_WOBBLES,
        "horizon_symbols":    48,
        "phases":             512,
        "synth":              wobble.synth_minus_r,
    },
}

# A symbol is decided at the end of wobble 7 of its unit or frame, and the word
# assembler sees it this many wobbles later (FIFO, the filter delay of TAPS / 2
# samples and the loop pipeline). A loop resting half a turn away decides half a
# wobble early.
DECISION_WINDOW = {"plus_r": (-1.0, 6.0), "minus_r": (-1.0, 1.5)}

READINGS = ("decided", "right", "taken")

PROBE      = REPO / "tests" / "lock" / "lock_probe.sv"
TB_PACKAGE = REPO / "tb" / "efmd_tb_pkg.sv"
TB_CELLS   = REPO / "tb" / "cells" / "sg13g2_IOPadIn.v"


# ============================================================================
# Build
# ============================================================================

def rtl_sources(rtl_dir):
    packages = [rtl_dir / "efmd_pkg.sv", rtl_dir / "efmd_tables_pkg.sv"]
    others = sorted(path for path in rtl_dir.glob("*.sv") if path not in packages)
    return [path for path in packages if path.exists()] + others


def build(rtl_dir, out_dir, threads):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    pads = kit / "sg13g2_io/verilog/sg13g2_io.v"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]
    sources = rtl_sources(rtl_dir) + [TB_PACKAGE, PROBE]
    binary = out_dir / "verilator" / "Vlock_probe"
    newest = max(path.stat().st_mtime for path in sources + models + [pads, TB_CELLS])
    if binary.exists() and binary.stat().st_mtime > newest:
        return binary

    out_dir.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "lock_probe",
               "-j", str(threads), "-Mdir", str(out_dir / "verilator"),
               str(TB_CELLS), "-v", str(pads)] + [str(path) for path in models + sources]
    log = out_dir / "verilator_build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("lock_sweep: build failed, see %s" % log)
    return binary


# ============================================================================
# Setups and stimulus
# ============================================================================

def minus_r_packets():
    coef = wobble.minus_r_coefficients(wobble.FIR_TAPS)
    packets = [commands.write(commands.REG_COEF0 + k, coef[k] & 0xFFF) for k in range(wobble.FIR_TAPS // 2)]
    packets += [commands.write(commands.REG_NCO_HI, wobble.MINUS_R_FREQ >> 12),
                commands.write(commands.REG_NCO_LO, wobble.MINUS_R_FREQ & 0xFFF),
                commands.write(commands.REG_CTRL, 0x005)]
    return packets


class Setup:
    def __init__(self, disc, amplitude, reset, period, fe_period, horizon=None):
        self.disc = disc
        self.amplitude = amplitude
        self.reset = reset
        self.period = period
        self.fe_period = fe_period
        self.format = FORMATS[disc]
        self.spw = self.format["samples_per_wobble"]
        self.symbol = self.format["symbol_wobbles"]
        self.wobble_ns = self.spw * fe_period
        self.horizon = horizon or self.format["horizon_symbols"]
        self.settle = SETTLE_RST if reset == "rst_n" else SETTLE_SOFT

        # After rst_n the -R settings are written while the channel decodes,
        # CTRL last, so that the -R decoder starts on the -R loop
        settings = minus_r_packets() if disc == "minus_r" else []
        if reset == "rst_n":
            self.packets = settings
        else:
            self.packets = [commands.soft_reset(decode=1, host=0)] + settings \
                + [commands.soft_reset(decode=0, host=0)]

    @property
    def name(self):
        return "%s_a%d_%s_p%.3f_fe%.3f" % (self.disc, self.amplitude, self.reset, self.period, self.fe_period)

    def release_estimate(self):
        """Decode release time. An error shifts every start phase of the setup alike."""
        if not self.packets:
            return RESET_NS + 3 * self.period
        last = RESET_NS + self.settle + (len(self.packets) - 1) * PACKET_NS
        return last + 9 * HC_PERIOD + 6 * self.period


def start_positions(symbol_wobbles, phases, window=None):
    """Release points in wobbles into a symbol. A stride coprime with the phase
    count takes every fraction k / phases of a wobble once and spreads the
    points over the whole symbol. A window gives evenly spaced points inside it."""
    if window:
        low, high = window
        return [low + (high - low) * k / phases for k in range(phases)]
    stride = symbol_wobbles
    while math.gcd(stride, phases) != 1:
        stride += 1
    return [(k * stride % (symbol_wobbles * phases)) / phases for k in range(phases)]


def write_trial(setup, index, position, folder):
    release = setup.release_estimate()
    capture0 = FE_PHASE + 1.5 * setup.fe_period
    horizon = (setup.horizon + 1) * setup.symbol * setup.wobble_ns
    count = int((release - capture0 + horizon) / setup.fe_period) + 64

    target = RELEASE_SYMBOL * setup.symbol + position
    phase = 2.0 * math.pi * (target - (release - capture0) / setup.wobble_ns)
    wob, lpp = setup.format["synth"](count, FIRST_WORD, aux=0x00, amplitude=setup.amplitude, phase=phase)

    stimulus = folder / ("run%03d.hex" % index)
    with open(stimulus, "w") as handle:
        handle.write("%04x\n" % count)
        for value, pit in zip(wob, lpp):
            handle.write("%03x\n" % (((pit & 1) << 8) | (value & 0xFF)))
    return {"index": index, "phase": phase, "stimulus": stimulus, "wob": wob, "lpp": lpp}


def write_commands(setup, folder):
    with open(folder / "commands.hex", "w") as handle:
        handle.write("%06x\n" % len(setup.packets))
        for nibbles in setup.packets:
            handle.write("".join("%x" % n for n in nibbles) + "\n")


# ============================================================================
# Runs
# ============================================================================

def simulate(binary, setup, trial, folder):
    arguments = [str(binary), "+period_ns=%.4f" % setup.period, "+fe_period_ns=%.4f" % setup.fe_period,
                 "+settle_ns=%.1f" % setup.settle, "+stimulus=%s" % trial["stimulus"]]
    if setup.packets:
        arguments.append("+commands=%s" % (folder / "commands.hex"))
    log = folder / ("run%03d.log" % trial["index"])
    with open(log, "w") as handle:
        result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode != 0:
        raise RuntimeError("%s: simulator exit %d" % (log, result.returncode))
    return parse_log(log)


def parse_log(path):
    record = {"release": [], "symbols": [], "overflow": [], "taken": [], "minus_r": None,
              "stream": None, "done": None}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "release":
            record["release"].append(float(fields[1]))
            record["taken"] = []
        elif key == "stream":
            record["stream"] = float(fields[1])
        elif key == "symbol":
            record["symbols"].append((float(fields[1]),) + tuple(int(field) for field in fields[2:7]))
        elif key == "taken":
            record["taken"].append(tuple(int(field) for field in fields[2:5]))
        elif key == "overflow":
            record["overflow"].append(float(fields[1]))
        elif key == "minus_r" and record["minus_r"] is None:
            record["minus_r"] = float(fields[1])
        elif key == "done":
            record["done"] = float(fields[1])
    if record["done"] is None or not record["release"]:
        raise RuntimeError("%s: run did not finish" % path)
    return record


# ============================================================================
# Symbols
# ============================================================================

def expected_symbol(unit):
    word, index = divmod(unit, wobble.WORD_UNITS)
    if index == 0:
        return 1, 0
    return 0, wobble.address_word_bits(FIRST_WORD + word, 0x00)[index - 1]


def same_symbol(symbol, expected):
    """The bit of a sync symbol carries nothing and is not compared."""
    return symbol[0] == expected[0] and (expected[0] == 1 or symbol[1] == expected[1])


def expected_history(disc, unit):
    """Decoder history after the decision of a symbol on its own grid.

    +R: polarities of wobbles 0 to 7, wobble 0 in bit 7, 1 = inverted.
    -R: pre-pits of wobbles 1 to 7, wobble 1 in bit 6.
    """
    sync, bit = expected_symbol(unit)
    if disc == "plus_r":
        return wobble.ADIP_SYNC if sync else (wobble.ADIP_DATA1 if bit else wobble.ADIP_DATA0)
    return (1 << 6 | 1 << 5) if sync else (bit << 5)


def taken_words(trial, record, first_edge):
    """Stream index of each logged word that the wobble channel took.

    The channel bits of word n carry n modulo 256. Each index is the one
    nearest the word after the one before, starting at the fe_clk edge after
    the release. Returns the indices and the count of leading words that are
    not the stream's own at that index (stale words).
    """
    indices = []
    stale = 0
    expected = first_edge
    for tag, value, pit in record["taken"]:
        index = expected + ((tag - expected + 128) % 256) - 128
        genuine = 0 <= index < len(trial["wob"]) and (trial["wob"][index], trial["lpp"][index]) == (value, pit)
        if not genuine and len(indices) == stale:
            stale += 1
        indices.append(index)
        expected = index + 1
    return indices, stale


def model_symbols(setup, samples):
    """Symbols of the reference model on the same samples, as (samples taken, sync, bit)."""
    if setup.disc == "minus_r":
        channel = wobble.WobbleChannel(coef=wobble.minus_r_coefficients(wobble.FIR_TAPS),
                                       nco_freq=wobble.MINUS_R_FREQ, disc_minus_r=1)
    else:
        channel = wobble.WobbleChannel()
    symbols = []
    for count, (value, pit) in enumerate(samples, start=1):
        channel.sample(value, pit)
        if channel.sym_valid and channel.sym_locked:
            symbols.append((count, channel.sym_sync, channel.sym_bit))
    return symbols


# ============================================================================
# Analysis of one run
# ============================================================================

def lock_figure(units, reading):
    """Smallest whole N from which every symbol starting N or more wobbles after the release passes."""
    failed = [start for start, passed in units if not passed[reading]]
    return (0, None) if not failed else (math.floor(max(failed)) + 1, max(failed))


def analyse(setup, trial, record, check_model):
    release = record["release"][-1]
    capture0 = record["stream"]
    low, high = DECISION_WINDOW[setup.disc]
    symbol_ns = setup.symbol * setup.wobble_ns

    def unit_start(unit):
        return capture0 + (unit * setup.symbol - trial["phase"] / (2.0 * math.pi)) * setup.wobble_ns

    def after_release(when):
        return (when - release) / setup.wobble_ns

    position = (trial["phase"] / (2.0 * math.pi) - after_release(capture0)) % setup.symbol

    # each decision goes to the symbol whose wobble 7 ended nearest before it
    verdicts = {}
    odd = []
    for when, count, sync, bit, plus_history, minus_history in record["symbols"]:
        if when < release:
            continue
        unit = int(math.floor((when - unit_start(0) - 8 * setup.wobble_ns) / symbol_ns + 0.5))
        lag = (when - unit_start(unit)) / setup.wobble_ns - 8
        history = minus_history if setup.disc == "minus_r" else plus_history
        taken = low <= lag < high
        right = taken and same_symbol((sync, bit), expected_symbol(unit))
        decided = right and history == expected_history(setup.disc, unit)
        verdicts[unit] = {"decided": decided, "right": right, "taken": taken, "lag": lag}
        if not decided:
            odd.append({"start": after_release(unit_start(unit)), "lag": lag, "symbol": [sync, bit],
                        "expected": list(expected_symbol(unit)), "history": history,
                        "kind": "shifted" if right else ("wrong" if taken else "off grid")})

    # symbols that start after the release and are due before the run ends
    units = []
    unit = int(math.floor((release - unit_start(0)) / symbol_ns))
    while unit_start(unit) + (8 + high) * setup.wobble_ns < record["done"]:
        start = after_release(unit_start(unit))
        if start >= 0.0:
            verdict = verdicts.get(unit, {reading: False for reading in READINGS})
            units.append((start, verdict))
        unit += 1

    result = {"index": trial["index"], "position": position, "release": release, "odd": odd}
    for reading in READINGS:
        result["lock_" + reading], result["last_" + reading] = lock_figure(units, reading)

    # figure again over the symbols due before the first dropped word
    overflow = [after_release(when) for when in record["overflow"] if when >= release]
    result["overflow"] = overflow[0] if overflow else None
    result["lock_clean"] = result["lock_decided"]
    if overflow:
        clean = [(start, verdict) for start, verdict in units if start + 8 + high < overflow[0]]
        result["lock_clean"] = lock_figure(clean, "decided")[0] if clean else None
    last = result["last_decided"]
    result["unsettled"] = last is not None and sum(1 for start, _ in units if start > last) < 2
    result["first_decided"] = next((start for start, verdict in units if verdict["decided"]), None)
    result["first_only"] = [start for start, verdict in units if not verdict["decided"]]
    result["first_only_right"] = [start for start, verdict in units if not verdict["right"]]
    result["starts"] = [start for start, _ in units]
    lags = [verdict["lag"] for _, verdict in units if verdict["decided"]]
    result["lags"] = [min(lags), max(lags)] if lags else None
    result["minus_r"] = None if record["minus_r"] is None else after_release(record["minus_r"])

    # first word taken, in fe_clk edges after the release (1 is the first edge)
    first_edge = int(math.floor((release - capture0) / setup.fe_period)) + 1
    indices, stale = taken_words(trial, record, first_edge)
    start = indices[stale] if stale < len(indices) else None
    contiguous = start is not None and indices[stale:] == list(range(start, start + len(indices) - stale))
    result["stale"] = stale
    result["first_edge"] = indices[0] - first_edge + 1 if indices else None

    # the model on the words that the channel took, where its settings held from the release
    result["model"] = "not run"
    if check_model and (setup.reset == "soft" or setup.disc == "plus_r"):
        if not contiguous:
            result["model"] = "not run, words not contiguous"
        elif overflow:
            result["model"] = "not run, words dropped"
        else:
            samples = [(value, pit) for _, value, pit in record["taken"][:stale]]
            samples += list(zip(trial["wob"], trial["lpp"]))[start:]
            rtl = [(count, sync, bit) for when, count, sync, bit, _, _ in record["symbols"] if when >= release]
            last_count = rtl[-1][0] if rtl else 0
            model = [entry for entry in model_symbols(setup, samples) if entry[0] <= last_count]
            result["model"] = "match" if model == rtl else "differs"
    return result


# ============================================================================
# Sweep and summary
# ============================================================================

def run_trial(binary, setup, index, position, folder, check_model, keep):
    trial = write_trial(setup, index, position, folder)
    result = analyse(setup, trial, simulate(binary, setup, trial, folder), check_model)
    if not keep:
        trial["stimulus"].unlink()
    return result


def submit_setup(binary, setup, phases, window, out_dir, check_model, keep, pool):
    folder = out_dir / setup.name
    folder.mkdir(parents=True, exist_ok=True)
    write_commands(setup, folder)
    return [pool.submit(run_trial, binary, setup, index, position, folder, check_model, keep)
            for index, position in enumerate(start_positions(setup.symbol, phases, window))]


def first_only_misses(results, limit, key):
    """Per N, the runs whose first symbol starting N or more wobbles after the release fails."""
    counts = []
    for n in range(limit + 1):
        missed = 0
        for entry in results:
            later = [start for start in entry["starts"] if start >= n]
            if later and min(later) in entry[key]:
                missed += 1
        counts.append(missed)
    return counts


def summary(setup, results):
    worst = max(results, key=lambda entry: (entry["lock_decided"], entry["last_decided"] or -1.0))
    firsts = [entry["first_decided"] for entry in results if entry["first_decided"] is not None]
    overflows = [entry["overflow"] for entry in results if entry["overflow"] is not None]
    lags = [entry["lags"] for entry in results if entry["lags"]]
    minus_r = [entry["minus_r"] for entry in results if entry["minus_r"] is not None]
    odd = [item["kind"] for entry in results for item in entry["odd"]]
    row = {"disc": setup.disc, "amplitude": setup.amplitude, "reset": setup.reset, "period": setup.period,
           "fe_period": setup.fe_period, "phases": len(results)}
    row.update({
        "lock":       worst["lock_decided"],
        "last":       worst["last_decided"],
        "worst_at":   worst["position"],
        "at_worst":   sum(1 for entry in results if entry["lock_decided"] == worst["lock_decided"]),
        "lock_right": max(entry["lock_right"] for entry in results),
        "lock_taken": max(entry["lock_taken"] for entry in results),
        "lock_clean": max((entry["lock_clean"] for entry in results if entry["lock_clean"] is not None),
                          default=None),
        "first":      max(firsts) if firsts else None,
        "never":      sum(1 for entry in results if entry["first_decided"] is None),
        "unsettled":  sum(1 for entry in results if entry["unsettled"]),
        "lock_settled": max((entry["lock_decided"] for entry in results if not entry["unsettled"]), default=None),
        "horizon":    setup.horizon * setup.symbol,
        "overflow":   min(overflows) if overflows else None,
        "first_edge": sorted({entry["first_edge"] for entry in results}, key=lambda edge: (edge is None, edge)),
        "stale":      max(entry["stale"] for entry in results),
        "model":      sorted({entry["model"] for entry in results}),
        "lags":       [min(lag[0] for lag in lags), max(lag[1] for lag in lags)] if lags else None,
        "minus_r":    [min(minus_r), max(minus_r)] if minus_r else None,
        "shifted":    odd.count("shifted"),
        "wrong":      odd.count("wrong"),
        "off_grid":   odd.count("off grid"),
        "first_only": first_only_misses(results, 64, "first_only"),
        "first_only_right": first_only_misses(results, 64, "first_only_right"),
    })
    return row


def print_table(rows):
    columns = "%-8s %4s %6s %7s %7s %6s %6s %7s %7s %5s %6s %6s %7s %8s %5s %5s  %s"
    header = columns % ("format", "ampl", "reset", "clk", "fe_clk", "phases", "N", "missed", "at",
                        "worst", "right", "taken", "first", "overflow", "edge", "stale", "model")
    print(header)
    print("-" * len(header))
    for row in rows:
        def figure(value, form="%.2f"):
            return "-" if value is None else form % value
        lock = ">%d" % row["horizon"] if row["unsettled"] else "%d" % row["lock"]
        print(columns % (row["disc"], row["amplitude"], row["reset"], "%.3f" % row["period"],
                         "%.3f" % row["fe_period"], row["phases"], lock, figure(row["last"]),
                         "%.3f" % row["worst_at"], row["at_worst"], row["lock_right"], row["lock_taken"],
                         figure(row["first"]), figure(row["overflow"], "%.1f"),
                         ",".join(str(edge) for edge in row["first_edge"]), row["stale"], ",".join(row["model"])))
        notes = []
        if row["unsettled"]:
            notes.append("%d runs not locked at the end, %d wobbles after the release, N %s over the others"
                         % (row["unsettled"], row["horizon"], row["lock_settled"]))
        if row["never"]:
            notes.append("%d runs decided no symbol" % row["never"])
        for kind in ("shifted", "wrong", "off_grid"):
            if row[kind]:
                notes.append("%d decisions %s" % (row[kind], {
                    "shifted":  "with the right symbol from a shifted wobble history",
                    "wrong":    "with a wrong symbol",
                    "off_grid": "outside the window of any symbol"}[kind]))
        if row["overflow"] is not None:
            notes.append("words dropped from %.1f wobbles after the release, N %s over the symbols due before"
                         % (row["overflow"], "-" if row["lock_clean"] is None else row["lock_clean"]))
        if row["minus_r"]:
            notes.append("CTRL write to -R acts %.1f to %.1f wobbles after the release" % tuple(row["minus_r"]))
        for note in notes:
            print("    %s" % note)


def main():
    parser = argparse.ArgumentParser(description="Lock time of the wobble channel from a decode path release")
    parser.add_argument("--out", default=str(REPO / "build" / "lock"), help="build and run folder")
    parser.add_argument("--rtl", default=str(REPO / "rtl"), help="RTL folder to measure")
    parser.add_argument("--disc", nargs="+", default=list(FORMATS), choices=list(FORMATS))
    parser.add_argument("--amplitude", nargs="+", type=int, default=list(AMPLITUDES))
    parser.add_argument("--reset", nargs="+", default=["soft", "rst_n"], choices=["soft", "rst_n"])
    parser.add_argument("--period", nargs="+", type=float, default=list(PERIODS), help="core periods in ns")
    parser.add_argument("--fe-period", type=float, default=FE_PERIOD, help="fe_clk period in ns")
    parser.add_argument("--fe-scaled", action="store_true",
                        help="scale fe_clk by the core period over 9.433 ns, so the core keeps its word rate")
    parser.add_argument("--phases", type=int, help="start phases of every setup (default %s)"
                        % ", ".join("%d for %s" % (FORMATS[disc]["phases"], disc) for disc in FORMATS))
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM", "TO"),
                        help="release points evenly spaced from FROM to TO wobbles into the symbol")
    parser.add_argument("--horizon", type=int, help="symbols watched after the release (default %s)"
                        % ", ".join("%d for %s" % (FORMATS[disc]["horizon_symbols"], disc) for disc in FORMATS))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--keep", action="store_true", help="keep the stimulus files of the runs")
    parser.add_argument("--check-model", action="store_true",
                        help="compare each run's symbols with the reference model on the same words")
    args = parser.parse_args()

    started = time.time()
    out_dir = pathlib.Path(args.out).resolve()
    binary = build(pathlib.Path(args.rtl).resolve(), out_dir, args.jobs)
    built = time.time()

    setups = []
    for disc in args.disc:
        for amplitude in args.amplitude:
            for reset in args.reset:
                for period in args.period:
                    fe_period = args.fe_period * period / CORE_REFERENCE if args.fe_scaled else args.fe_period
                    setups.append(Setup(disc, amplitude, reset, period, round(fe_period * 500.0) / 500.0,
                                        args.horizon))

    rows = []
    runs = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [submit_setup(binary, setup, args.phases or setup.format["phases"], args.window, out_dir,
                             args.check_model, args.keep, pool) for setup in setups]
        for setup, setup_jobs in zip(setups, jobs):
            results = [job.result() for job in setup_jobs]
            rows.append(summary(setup, results))
            runs[setup.name] = results
            print("%-40s N %4d  %4.0f s" % (setup.name, rows[-1]["lock"], time.time() - built), flush=True)

    print()
    print_table(rows)
    print()
    print("build %.0f s, runs %.0f s" % (built - started, time.time() - built))
    with open(out_dir / "lock_sweep.json", "w") as handle:
        json.dump({"rows": rows, "runs": runs}, handle, indent=1)


if __name__ == "__main__":
    main()
