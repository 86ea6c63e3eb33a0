#!/usr/bin/env python3
# ============================================================================
# stil_cases.py   STIL converter on a small file and its faulty copies
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CONVERTER = HERE.parents[2] / "scripts" / "stil_vectors.py"

# Faulty copies of tiny.stil: the text replaced, and the message the
# converter must stop with
CASES = [
    ("statement", 'Macro "test_setup";', 'Macro "test_setup";\n  Stop;', "unknown statement Stop"),
    ("scan_length", '"fe_bits[2]"=1000;', '"fe_bits[2]"=10001;', "5 characters of scan data for fe_bits[2]"),
    ("signal", '"fe_wob[7]"=1110;', '"fe_wob[8]"=1110;', "unknown signal or group fe_wob[8]"),
    ("inputs", '"_pi"=11100011110000000000000000;', '"_pi"=1110001111000000000000000;',
     "25 characters for 26 signals"),
    ("strobe", "'20ns' L/H/X;", "'22ns' L/H/X;", "is not one the bench applies"),
    ("two_clocks", '"_clocks"=P00;', '"_clocks"=P0P;', "pulses 2 clocks"),
    ("unload", '"ho_data[15]"=HHHL;', "", "no data for ho_data[15]"),
    ("announced", "Ann {* pattern 1 clock hc_clk *}", "Ann {* pattern 1 clock fe_clk *}",
     "announced with fe_clk but pulses hc_clk"),
    ("waveform", '"_clocks"=00P; "_po"', '"_clocks"=00Q; "_po"', "no waveform 'Q' for hc_clk"),
]


def convert(stil, work, extra=()):
    return subprocess.run([sys.executable, str(CONVERTER), str(stil), "--work", str(work), *extra],
                          capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Run the STIL converter on its own cases.")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    failed = []

    # Good file: the listing must equal the one checked by hand
    dump = args.work / "tiny.vectors.txt"
    run = convert(HERE / "tiny.stil", args.work / "tiny", ["--dump", str(dump)])
    if run.returncode != 0:
        failed.append(f"tiny: {run.stdout.strip()}")
    elif dump.read_text() != (HERE / "tiny.vectors.txt").read_text():
        failed.append(f"tiny: listing {dump} differs from tiny.vectors.txt")

    # A flipped bit changes that bit alone
    run = convert(HERE / "tiny.stil", args.work / "tiny_flip", ["--flip", "1,ho_data[2],2", "--dump",
                                                                 str(args.work / "tiny_flip.txt")])
    changed = [pair for pair in zip(dump.read_text().splitlines(),
                                    (args.work / "tiny_flip.txt").read_text().splitlines()) if pair[0] != pair[1]]
    if run.returncode != 0 or len(changed) != 1 or not changed[0][1].startswith("    23    1 "):
        failed.append(f"tiny flip: {run.stdout.strip()} {changed}")

    # A chosen subset: both patterns in order give the same vectors, and
    # pattern 1 alone keeps its capture and unload cycles
    run = convert(HERE / "tiny.stil", args.work / "tiny_both", ["--select", "0,1", "--dump",
                                                                 str(args.work / "tiny_both.txt")])
    if run.returncode != 0 or (args.work / "tiny_both.txt").read_text() != dump.read_text():
        failed.append(f"tiny select 0,1: {run.stdout.strip()}, listing differs from the full one")
    run = convert(HERE / "tiny.stil", args.work / "tiny_second", ["--select", "1", "--dump",
                                                                   str(args.work / "tiny_second.txt")])

    def rows_of(path, pattern):
        return [line.split(None, 1)[1] for line in path.read_text().splitlines()
                if not line.startswith("#") and line.split()[1] == str(pattern)]
    if run.returncode != 0 or rows_of(args.work / "tiny_second.txt", 1) != rows_of(dump, 1):
        failed.append(f"tiny select 1: {run.stdout.strip()}, pattern 1 differs from the full listing")
    run = convert(HERE / "tiny.stil", args.work / "tiny_twice", ["--select", "1,1"])
    if run.returncode == 0 or "chosen twice" not in run.stdout:
        failed.append(f"tiny select 1,1: {run.stdout.strip() or 'taken'}")

    text = (HERE / "tiny.stil").read_text()
    for label, old, new, message in CASES:
        if text.count(old) != 1:
            failed.append(f"{label}: {old!r} is not once in tiny.stil")
            continue
        stil = args.work / f"{label}.stil"
        stil.write_text(text.replace(old, new))
        run = convert(stil, args.work / label)
        if run.returncode == 0:
            failed.append(f"{label}: the converter took the faulty file")
        elif message not in run.stdout:
            failed.append(f"{label}: stopped with {run.stdout.strip()!r}, not {message!r}")
        else:
            print(f"{label:12s} {run.stdout.strip()}")

    if failed:
        print("\n".join(f"FAIL  stil_cases: {line}" for line in failed))
        sys.exit(1)
    print(f"PASS  stil_cases: tiny.stil expands as listed, a flipped bit alone changes, a chosen subset keeps "
          f"its patterns' cycles, {len(CASES)} faulty copies stop the converter")


if __name__ == "__main__":
    main()
