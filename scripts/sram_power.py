#!/usr/bin/env python3
# ============================================================================
# sram_power.py   SRAM power from access counts of the workload
# ============================================================================

import argparse
import pathlib
import re
import sys

MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
ENABLES = ("A_CLK", "A_MEN", "A_WEN", "A_REN")

# States of the clock pin that are an access, after Liberty's "when"
WRITE_STATE = "A_MEN&A_WEN&!A_REN"
READ_STATE = "A_MEN&!A_WEN&A_REN"

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<density>\S+) (?P<duty>\S+)\}\s*$')


def fail(text):
    print(f"FAIL  sram_power: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_power(path):
    """Rows of the sign-off power table: instance, cell, total watts."""
    if not path.is_file():
        fail(f"no power table {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: header {header} lacks instance, cell and total_w")
        total = header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], float(fields[total])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def read_activity(path, wanted):
    """Density (transitions a second) and duty of each wanted pin."""
    if not path.is_file():
        fail(f"no activity file {path}")
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            pin = match["pin"].replace("\\", "")
            if pin in wanted:
                try:
                    found[pin] = (float(match["density"]), float(match["duty"]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed values")
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path}: no activity for {', '.join(missing[:4])}" + (" and more" if len(missing) > 4 else ""))
    return found


def liberty_energies(path):
    """Rise energy (J) of the clock pin's write and read states."""
    if not path.is_file():
        fail(f"no Liberty file {path}")
    text = path.read_text()
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or \
       not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path}: energy unit is not 1 pF x 1 V (pJ)")
    start = re.search(r'pin\s*\(\s*A_CLK\s*\)', text)
    if not start:
        fail(f"{path}: no pin A_CLK")
    end = text.find("bus(", start.end())
    block = text[start.end():end if end > 0 else len(text)]
    energies = {}
    for when, body in re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;(.*?)\n\s*\}\s*\n',
                                 block, re.S):
        rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([0-9.eE+-]+)"?\s*\)', body)
        if rise:
            energies[re.sub(r"\s+", "", when)] = float(rise.group(1)) * 1e-12
    for state in (WRITE_STATE, READ_STATE):
        if state not in energies:
            fail(f"{path}: no rise energy of A_CLK when {state}")
    return energies[WRITE_STATE], energies[READ_STATE]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Puts each SRAM's access power, from the enable duties of the "
                                     "sign-off activity, into a copy of the sign-off power table.")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--liberty", required=True, help="SRAM Liberty of the power corner")
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--out", required=True, help="power table to write: instance, cell, watts")
    parser.add_argument("--table", help="write the SRAM table here as well")
    args = parser.parse_args()

    rows = read_power(pathlib.Path(args.power))
    srams = sorted(name for name, cell, _ in rows if cell == args.macro)
    if not srams:
        fail(f"no instance of {args.macro} in {args.power}")
    wanted = {f"{name.replace('/', '.')}.{pin}": (name, pin) for name in srams for pin in ENABLES}
    activity = read_activity(pathlib.Path(args.activity), wanted)
    write_energy, read_energy = liberty_energies(pathlib.Path(args.liberty))

    added = {}
    lines = [f"{'SRAM':<44} {'clock MHz':>9} {'writes/s':>10} {'reads/s':>10} {'tool uW':>8} {'access uW':>9} "
             f"{'total uW':>9}"]
    tool_power = {name: watts for name, cell, watts in rows if cell == args.macro}
    for name in srams:
        key = name.replace("/", ".")
        density, clock_duty = activity[f"{key}.A_CLK"]
        _, men = activity[f"{key}.A_MEN"]
        _, wen = activity[f"{key}.A_WEN"]
        _, ren = activity[f"{key}.A_REN"]
        if density <= 0 or abs(clock_duty - 0.5) > 0.01:
            fail(f"{name}: A_CLK density {density:g}/s and duty {clock_duty:g}, a running clock expected")

        # A_MEN is the OR of A_WEN and A_REN, which never meet (RTL), so the
        # duties must add up to the annotation's six digits
        if abs(men - wen - ren) > 2e-6 + 1e-4 * men:
            fail(f"{name}: A_MEN duty {men:.6g} is not A_WEN {wen:.6g} plus A_REN {ren:.6g}")

        # Enables are flops on the macro's clock, so the high time over the
        # period is the count of accesses
        clock_hz = density / 2.0
        writes = wen * clock_hz
        reads = ren * clock_hz
        added[name] = writes * write_energy + reads * read_energy
        lines.append(f"{name:<44} {clock_hz / 1e6:9.3f} {writes:10.4g} {reads:10.4g} {tool_power[name] * 1e6:8.2f} "
                     f"{added[name] * 1e6:9.2f} {(tool_power[name] + added[name]) * 1e6:9.2f}")

    tool_sum = sum(tool_power.values())
    added_sum = sum(added.values())
    lines.append(f"{'all SRAMs':<44} {'':9} {'':10} {'':10} {tool_sum * 1e6:8.2f} {added_sum * 1e6:9.2f} "
                 f"{(tool_sum + added_sum) * 1e6:9.2f}")
    lines.append(f"energies: write {write_energy * 1e12:.4f} pJ, read {read_energy * 1e12:.4f} pJ ({args.liberty})")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as stream:
        stream.write("instance\tcell\twatts\n")
        for name, cell, watts in rows:
            stream.write(f"{name}\t{cell}\t{watts + added.get(name, 0.0):.6e}\n")
    if args.table:
        pathlib.Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    total = sum(watts for _, _, watts in rows)
    print(f"PASS  sram_power: {len(srams)} SRAMs, {added_sum * 1e3:.3f} mW of accesses added to "
          f"{total * 1e3:.3f} mW, table {out}")


if __name__ == "__main__":
    main()
