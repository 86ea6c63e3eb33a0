#!/usr/bin/env python3
# ============================================================================
# scan_en_case.py   Scan enable assertions of the pattern bench
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
RUNNER = HERE.parents[2] / "scripts" / "pattern_run.py"

# tiny.stil's clk capture, and a copy that keeps scan_en high in the first
# vector and drops it in the pulse vector. Pattern 0 captures in cycle 12,
# whose vector starts at 480 ns and pulses clk at 504 ns.
CAPTURE = ('"capture_clk" { W "wft"; V { "_pi"=\\r26 #; "_clocks"=000; "_po"=\\r19 X; } '
           'V { "_clocks"=P00; "_po"=\\r19 #; } }')
FAULTY = ('"capture_clk" { W "wft"; V { "_pi"=\\r26 #; scan_en=1; "_clocks"=000; "_po"=\\r19 X; } '
          'V { scan_en=0; "_clocks"=P00; "_po"=\\r19 #; } }')
CHANGED = "SCAN_EN changed at 480.0 ns in a vector that pulses clocks 100"
EDGE = "SCAN_EN clock edge at 504.0 ns, 24.0 ns after scan_en changed, under 64.0 ns"
RESULT = "PATTERN RESULT "


def replay(stil, work, args):
    command = [sys.executable, str(RUNNER), "--stil", str(stil), "--netlist", args.netlist, "--models", *args.models,
               "--simulator", args.simulator, "--options", args.options, "--work", str(work)]
    run = subprocess.run(command, capture_output=True, text=True)
    log = work / "run" / "simulation.log"
    return run, log.read_text() if log.is_file() else None


def main():
    parser = argparse.ArgumentParser(description="Run the pattern bench on tiny.stil and on a copy that changes "
                                                 "scan_en in a clock pulse.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--options", default="")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    failed = []

    # tiny.stil's data are not the chip's, so its run ends with mismatches.
    # Only its log is judged: the bench must reach the end without a scan
    # enable message.
    _, log = replay(HERE / "tiny.stil", args.work / "tiny", args)
    if log is None:
        failed.append("tiny.stil: no simulation log")
    elif RESULT not in log or "SCAN_EN" in log:
        failed.append(f"tiny.stil: the bench did not end cleanly (log {args.work / 'tiny' / 'run'})")

    text = (HERE / "tiny.stil").read_text()
    if text.count(CAPTURE) != 1:
        failed.append("the clk capture procedure is not once in tiny.stil")
    else:
        stil = args.work / "scan_en_in_pulse.stil"
        stil.write_text(text.replace(CAPTURE, FAULTY))
        run, log = replay(stil, args.work / "scan_en_in_pulse", args)
        if log is None:
            failed.append(f"scan_en in the pulse: no simulation log ({run.stdout.strip()})")
        elif run.returncode == 0 or RESULT in log:
            failed.append("scan_en in the pulse: the bench ran to the end")
        else:
            for message in (CHANGED, EDGE):
                if message not in log:
                    failed.append(f"scan_en in the pulse: no line {message!r}")
                else:
                    print(next(line for line in log.splitlines() if message in line))

    if failed:
        print("\n".join(f"FAIL  scan_en_case: {line}" for line in failed))
        sys.exit(1)
    print("PASS  scan_en_case: tiny.stil runs without a scan enable message, and scan_en dropped in its capture "
          "pulse stops the bench on both assertions")


if __name__ == "__main__":
    main()
