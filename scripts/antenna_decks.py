#!/usr/bin/env python3
# ============================================================================
# antenna_decks.py   Kit and strict antenna decks on a GDS
# ============================================================================

import argparse
import os
import pathlib
import subprocess
import sys
import time

KIT_DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
KIT_RULES = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
KIT_TECH_RULES = "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

# ----------------------------------------------------------------------------
# Strict reading
# ----------------------------------------------------------------------------

# The kit's deck lets a diode anywhere on the finished net excuse every layer
# below it, so a driver that only a higher metal joins protects the lower
# ones. The strict copy judges every layer without that excuse, and clears a
# layer's share only where a diode already joins the net at that layer.
STRICT_CHANGES = [
    ("no net is rated as protected, so the 200 limit applies throughout",
     "area(d) > 0.16 ? 1 : 0", "0"),
    ("each layer's net evaluation also sees the diffusion",
     "{ var =>", '{ "d" => diode, var =>'),
    ("a layer's ratio is zero where diffusion joins the net at that layer",
     "area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def fail(text):
    print(f"FAIL  antenna decks: {text}")
    sys.exit(1)


def derive_strict(text):
    for reason, old, new in STRICT_CHANGES:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's deck holds '{old}' {count} times, expected once ({reason})")
        text = text.replace(old, new)
    return text


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def expand_cpus(text):
    cpus = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        cpus += [str(cpu) for cpu in range(int(first), int(last or first) + 1)]
    return cpus


def start(name, deck, args, work):
    report = work / f"{name}.lyrdb"
    log = work / f"{name}.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    command = ["taskset", "-c", args.cpus[name], args.klayout, "-b", "-r", str(deck),
               "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", f"drc_json_default={args.kit / KIT_RULES}",
               "-rd", f"drc_json={args.kit / KIT_TECH_RULES}"]
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    output = open(work / f"{name}.out", "w")
    return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), report, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--kit", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2")
    parser.add_argument("--decks", default="kit,strict")
    parser.add_argument("--cpus", required=True, help="CPU list, shared out between the decks")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    kit_deck = args.kit / KIT_DECK
    for path in (args.gds, kit_deck, args.kit / KIT_RULES, args.kit / KIT_TECH_RULES):
        if not path.is_file():
            fail(f"missing {path}")
    # The decks resolve relative paths from the GDS's folder
    args.gds = args.gds.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    args.work = args.work.resolve()

    # Decks
    decks = {"kit": kit_deck}
    strict_deck = args.work / "antenna_strict.drc"
    strict_deck.write_text(derive_strict(kit_deck.read_text()))
    decks["strict"] = strict_deck
    names = [name for name in args.decks.split(",") if name]
    for name in names:
        if name not in decks:
            fail(f"unknown deck {name}")
    cpus = expand_cpus(args.cpus)
    if len(cpus) < len(names):
        fail(f"{len(names)} decks need as many CPUs, {args.cpus} gives {len(cpus)}")
    share = len(cpus) // len(names)
    args.cpus = {name: ",".join(cpus[index * share:(index + 1) * share]) for index, name in enumerate(names)}
    args.threads = share

    # Both decks side by side
    began = time.time()
    jobs = {name: start(name, decks[name], args, args.work) for name in names}
    failed = []
    for name, (process, report, output) in jobs.items():
        code = process.wait()
        output.close()
        minutes = (time.time() - began) / 60

        # klayout ends with status 0 after a Ruby error in a deck
        errors = [line for line in (args.work / f"{name}.out").read_text(errors="replace").splitlines()
                  if line.startswith("ERROR")]
        if code != 0 or errors or not report.is_file():
            failed.append(name)
            print(f"FAIL  {name} deck: exit {code}, {len(errors)} errors, report "
                  f"{'present' if report.is_file() else 'missing'} after {minutes:.1f} min"
                  f" (see {args.work / (name + '.out')})")
        else:
            print(f"done  {name} deck after {minutes:.1f} min: {report}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
