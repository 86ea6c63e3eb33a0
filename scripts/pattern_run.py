#!/usr/bin/env python3
# ============================================================================
# pattern_run.py   Scan patterns replayed on the netlist, fault injection
# ============================================================================

import argparse
import concurrent.futures
import csv
import hashlib
import json
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time

SCRIPTS = pathlib.Path(__file__).resolve().parent
BENCH = SCRIPTS.parent / "tb" / "scan_pattern_tb.sv"
MISMATCH = re.compile(r"^MISMATCH cycle (\d+) pattern (-?\d+) (\S+) got (\S) expected (\S)$", re.M)
RESULT = re.compile(r"^PATTERN RESULT (\d+) cycles (\d+) compares (\d+) mismatches$", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")

sys.path.insert(0, str(SCRIPTS))


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Conversion and simulation
# ----------------------------------------------------------------------------

def convert(stil, folder, patterns=None, flip=None, per_clock=None, select=None):
    # A folder converted from the same STIL with the same options is reused
    stil = pathlib.Path(stil)
    if not stil.is_file():
        raise RunError(f"no STIL file {stil}")
    digest = hashlib.sha1(stil.read_bytes()).hexdigest()
    stamp = {"sha1": digest, "patterns": patterns, "flip": flip}
    if per_clock is not None or select is not None:
        stamp.update({"per_clock": per_clock, "select": select})
    stamp_file = folder / "source.json"
    if stamp_file.is_file() and (folder / "vectors.json").is_file() \
            and json.loads(stamp_file.read_text()) == stamp:
        return json.loads((folder / "vectors.json").read_text())
    folder.mkdir(parents=True, exist_ok=True)
    stamp_file.unlink(missing_ok=True)
    command = [sys.executable, str(SCRIPTS / "stil_vectors.py"), str(stil), "--work", str(folder)]
    if patterns is not None:
        command += ["--patterns", str(patterns)]
    if flip:
        command += ["--flip", flip]
    if per_clock is not None:
        command += ["--per-clock", str(per_clock)]
    if select is not None:
        command += ["--select", select]
    start = time.monotonic()
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        raise RunError((run.stdout + run.stderr).strip().splitlines()[-1] if (run.stdout + run.stderr).strip()
                       else f"converter ended with code {run.returncode}")
    summary = json.loads((folder / "vectors.json").read_text())
    summary["convert_seconds"] = round(time.monotonic() - start, 1)
    (folder / "vectors.json").write_text(json.dumps(summary, indent=1) + "\n")
    stamp_file.write_text(json.dumps(stamp) + "\n")
    return summary


def last_cycle(summary, pattern):
    # End of the unload that strobes the response of the given pattern
    for segment in summary["segments"]:
        if segment["kind"] == "unload" and segment["pattern"] == pattern:
            return segment["first"] + segment["count"]
    raise RunError(f"no unload of pattern {pattern} in {summary['stil']}")


def compares_until(summary, cycles):
    total = 0
    for segment in summary["segments"]:
        if segment["first"] + segment["count"] <= cycles:
            total += segment["compares"]
        elif segment["first"] < cycles:
            raise RunError(f"cycle limit {cycles} cuts a {segment['kind']} segment")
    return total


def simulate(args, vectors, summary, work, cycles=None, fault_folder=None, threads=None, netlist=None):
    cycles = cycles or summary["cycles"]
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.simulator) + shlex.split(args.options)
    if threads:
        command += ["--threads", str(threads)]
    command += ["--top", "scan_pattern_tb", "-G", f"CYCLES={summary['cycles']}"]
    if fault_folder:
        command += ["-DFAULT_INJECTION", f"+incdir+{fault_folder}"]
    command += [str(BENCH), str(netlist or args.netlist)]
    for model in args.models:
        command += ["-v", model]
    command += [f"+vectors={vectors.resolve()}", f"+cycles={cycles}", f"+show={args.show}"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    timeout = args.timeout or int(300 + 0.05 * cycles)
    start = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"simulation ran past {timeout} s (log {work}/simulation.log)")
    finally:
        seconds = time.monotonic() - start
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    result = RESULT.search(run.stdout)
    if run.returncode != 0 or not result:
        raise RunError(f"simulation ended with code {run.returncode} and no result line (log {work}/simulation.log)")
    if int(result.group(1)) != cycles:
        raise RunError(f"bench ran {result.group(1)} of {cycles} cycles")
    mismatches = [{"cycle": int(m[0]), "pattern": int(m[1]), "signal": m[2], "got": m[3], "expected": m[4]}
                  for m in MISMATCH.findall(run.stdout)]
    outcome = {"cycles": cycles, "compares": int(result.group(2)), "mismatches": int(result.group(3)),
               "first": mismatches, "seconds": round(seconds, 1)}
    if outcome["compares"] != compares_until(summary, cycles):
        raise RunError(f"bench made {outcome['compares']} compares, the vectors hold {compares_until(summary, cycles)}")
    if outcome["mismatches"] and not mismatches:
        raise RunError("bench counted mismatches but printed none")
    return outcome


def describe(summary, mismatch):
    # Where a mismatching strobe lies: capture of pattern k or shift j of its unload
    for segment in summary["segments"]:
        if segment["first"] <= mismatch["cycle"] < segment["first"] + segment["count"]:
            if segment["kind"] == "capture":
                return f"capture of pattern {segment['pattern']}"
            return f"unload of pattern {segment['pattern']} shift {mismatch['cycle'] - segment['shift_first']}"
    return "outside every call"


def mismatch_lines(summary, outcome):
    return [f"  cycle {m['cycle']} pattern {m['pattern']} {m['signal']} got {m['got']} expected {m['expected']} "
            f"({describe(summary, m)})" for m in outcome["first"]]


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def force_line(instance, pin, value):
    instance = instance[1:] if instance.startswith("\\") else instance
    if not PIN_NAME.match(pin) or value not in ("0", "1"):
        raise RunError(f"fault {instance} {pin} {value} is not INSTANCE PIN 0|1")
    scope = instance if SIMPLE_NAME.match(instance) else f"\\{instance} "
    return f"initial force dut.{scope}.{pin} = 1'b{value};\n"


def write_force(folder, instance, pin, value, netlist_text):
    # The simulator merges a cell's input port with the net that drives it,
    # so a force on an input pin would reach every load of that net. An input
    # pin is therefore moved to a net of its own, fed from the old one by an
    # assign, in a copy of the netlist, and the force acts on that pin alone.
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "fault_force.svh").write_text(f"// generated by scripts/pattern_run.py\n{force_line(instance, pin, value)}")
    if pin in OUTPUT_PINS:
        return folder, None
    instance = instance.lstrip("\\")
    name = re.escape(f"\\{instance} ") if not SIMPLE_NAME.match(instance) else re.escape(instance) + r"\s"
    start = re.search(rf"^\s*\w+\s+{name}\s*\(", netlist_text, re.M)
    if not start:
        raise RunError(f"no instance {instance} in the netlist")
    end = netlist_text.find(");\n", start.end())
    block = netlist_text[start.start():end] if end > 0 else ""
    connections = list(re.finditer(rf"\.{re.escape(pin)}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", block))
    if len(connections) != 1:
        raise RunError(f"pin {pin} of {instance} not found once in the netlist")
    net = connections[0].group(1).strip()
    if net.startswith("\\"):
        net += " "
    block = block[:connections[0].start()] + f".{pin}(fault_branch)" + block[connections[0].end():]
    branch = (" // fault branch, generated by scripts/pattern_run.py\n wire fault_branch;\n"
              f" assign fault_branch = {net};\n")
    text = netlist_text[:start.start()] + branch + block + netlist_text[end:]
    netlist = folder / "netlist.v"
    netlist.write_text(text)
    return folder, netlist


def instance_names(netlist):
    names = set()
    for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist.read_text(), re.M):
        names.add(match.group(1).lstrip("\\"))
    return names


def judge_fault(outcome, detecting, may_fail=False):
    # A fault the generator detects must fail in the pattern it names first.
    # An SRAM-shadow fault is not detected by the generator, which takes the
    # stored bits of the SRAMs as unknown, while the simulated SRAM holds
    # them, so a failure there is allowed and reported as such.
    if not outcome["mismatches"]:
        return detecting is None, "pass"
    first = outcome["first"][0]["pattern"]
    if detecting is None:
        if may_fail:
            return True, f"fail in pattern {first}, through stored SRAM bits"
        return False, f"fail in pattern {first}"
    return first == detecting, f"fail in pattern {first}"


# ----------------------------------------------------------------------------
# Campaign
# ----------------------------------------------------------------------------

COLUMNS = {"id": ("id", "fault"), "instance": ("instance", "inst", "cell"), "pin": ("pin",),
           "value": ("stuck", "value", "stuck_at", "sa"), "unit": ("unit",), "class": ("class",),
           "first": ("first_pattern", "first_detecting_pattern", "first", "pattern", "detected_by")}


def read_faults(path):
    rows = list(csv.reader(path.read_text().splitlines(), delimiter="\t"))
    rows = [row for row in rows if row and not row[0].startswith("#")]
    if len(rows) < 2:
        raise RunError(f"{path} holds no faults")
    header = [re.sub(r"[^a-z]+", "_", column.lower()).strip("_") for column in rows[0]]
    index = {}
    for key, names in COLUMNS.items():
        found = [position for position, column in enumerate(header)
                 if column in names or any(column.startswith(name) for name in names)]
        if not found:
            raise RunError(f"no {key} column in the header of {path}: {rows[0]}")
        index[key] = found[0]
    faults = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise RunError(f"{path}:{number}: {len(row)} columns, the header has {len(header)}")
        fault = {key: row[position].strip() for key, position in index.items()}
        if fault["value"] not in ("0", "1"):
            raise RunError(f"{path}:{number}: stuck value {fault['value']!r}")
        first = fault["first"]
        if first not in ("-", "") and not first.isdigit():
            raise RunError(f"{path}:{number}: first detecting pattern {first!r}")
        fault["first"] = int(first) if first.isdigit() else None
        faults.append(fault)
    return faults




def clock_and_scan_cells(netlist):
    # Cells of the clock network (every cell the pad clocks reach before a
    # flip-flop), the scan enable and test mode trees, the buffers and
    # inverters between chain links, the test muxes and the scan pads.
    from scan_shift import read_netlist
    cells, loads = read_netlist(netlist)
    cells = {label.lstrip("\\"): value for label, value in cells.items()}
    loads = {net: [(label.lstrip("\\"), pin) for label, pin in pins] for net, pins in loads.items()}
    drivers = {}
    for label, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("sg13g2_IOPadOut") and pin == "pad"):
                drivers[net] = label
    pads = {}
    for label, (cell, pins) in cells.items():
        if cell.startswith("sg13g2_IOPad") and "pad" in pins:
            pads[pins["pad"]] = label

    excluded = set()
    clock_pins = set()

    def walk(nets, through):
        frontier = list(nets)
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for label, pin in loads.get(net, []):
                cell, pins = cells[label]
                if not through(cell, pin):
                    clock_pins.add((label, pin))
                    continue
                excluded.add(label)
                frontier += [pins[out] for out in pins if out in OUTPUT_PINS and out in pins]

    def clock_through(cell, pin):
        if cell.startswith("sg13g2_slgcp"):
            return pin == "CLK"
        return not re.match(r"^(sg13g2_s?df|sg13g2_dl|RM_)", cell)

    for port in ("clk", "fe_clk", "hc_clk", "scan_en", "test_mode"):
        pad = pads.get(port)
        if pad is None:
            raise RunError(f"no pad on port {port} in {netlist}")
        excluded.add(pad)
        start = [cells[pad][1]["p2c"]]
        if port.endswith("clk"):
            walk(start, clock_through)
        else:
            walk(start, lambda cell, pin: bool(PASS_CELL.match(cell)))
    for label, (cell, pins) in cells.items():
        if "scan_mux" in label or (cell.startswith("sg13g2_IOPad") and
                                   re.match(r"^(fe_bits|fe_wob|ho_data)\[", pins.get("pad", ""))):
            excluded.add(label)
    ends = [pins["SCD"] for cell, pins in cells.values() if cell.startswith("sg13g2_sdf")]
    ends += [pins["A1"] for label, (cell, pins) in cells.items() if "scan_mux" in label]
    frontier = list(ends)
    while frontier:
        label = drivers.get(frontier.pop())
        if label and PASS_CELL.match(cells[label][0]) and label not in excluded:
            excluded.add(label)
            frontier.append(cells[label][1]["A"])
    return excluded, cells


def on_clock_or_scan_path(fault, excluded, cells):
    instance = fault["instance"].lstrip("\\")
    if instance in excluded:
        return True
    cell = cells.get(instance, ("", {}))[0]
    return bool(re.match(r"^sg13g2_(s?df|slgcp)", cell)) and fault["pin"] in ("CLK", "SCD", "SCE", "GATE")


def draw(faults, args, excluded, cells):
    generator = random.Random(args.seed)
    units = {}
    for fault in faults:
        if fault["class"] == "DT" and fault["first"] is not None:
            units.setdefault(fault["unit"], []).append(fault)
    if len(units) < args.units:
        raise RunError(f"DT faults in {len(units)} units, at least {args.units} wanted")
    order = sorted(units)
    generator.shuffle(order)
    for unit in order:
        generator.shuffle(units[unit])
    detected = []
    while len(detected) < args.detected:
        for unit in order:
            if units[unit] and len(detected) < args.detected:
                detected.append(units[unit].pop())
        if not any(units.values()):
            break
    if len(detected) < args.detected:
        raise RunError(f"only {len(detected)} DT faults to draw")

    classes = {}
    skipped = 0
    for fault in faults:
        if fault["class"] in args.undetected_classes:
            if on_clock_or_scan_path(fault, excluded, cells):
                skipped += 1
            else:
                classes.setdefault(fault["class"], []).append(fault)
    order = sorted(classes)
    generator.shuffle(order)
    for name in order:
        generator.shuffle(classes[name])
    undetected = []
    while len(undetected) < args.undetected and any(classes.values()):
        for name in order:
            if classes[name] and len(undetected) < args.undetected:
                undetected.append(classes[name].pop())
    if len(undetected) < args.undetected:
        raise RunError(f"only {len(undetected)} undetected faults off the clock and scan paths")
    return detected, undetected, skipped


def inject(args, summary, fault, index):
    folder = args.work / "faults" / f"{index:02d}"
    cycles = last_cycle(summary, fault["first"]) if fault["first"] is not None else summary["cycles"]
    try:
        _, netlist = write_force(folder, fault["instance"], fault["pin"], fault["value"], args.netlist_text)
        outcome = simulate(args, args.work / "vectors", summary, folder, cycles=cycles, fault_folder=folder,
                           netlist=netlist)
    except RunError as error:
        return fault, None, str(error)
    if netlist:
        netlist.unlink()
    return fault, outcome, None


def campaign(args):
    netlist = pathlib.Path(args.netlist)
    args.netlist_text = netlist.read_text()
    faults = read_faults(pathlib.Path(args.campaign))
    excluded, cells = clock_and_scan_cells(netlist)
    missing = [fault["instance"] for fault in faults if fault["instance"].lstrip("\\") not in cells]
    detected, undetected, skipped = draw(faults, args, excluded, cells)
    for fault in detected + undetected:
        if fault["instance"].lstrip("\\") not in cells:
            raise RunError(f"fault instance {fault['instance']} is not in {netlist}")
    print(f"pattern_run: {len(faults)} faults read, {len(missing)} on instances outside the netlist, "
          f"{skipped} undetected ones on the clock or scan paths left out")
    summary = convert(args.stil, args.work / "vectors")
    chosen = detected + undetected
    start = time.monotonic()
    results = [None] * len(chosen)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(inject, args, summary, fault, index): index for index, fault in enumerate(chosen)}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    wall = time.monotonic() - start

    rows = []
    for index, (fault, outcome, error) in enumerate(results):
        if fault["first"] is not None:
            expected = f"fail in pattern {fault['first']}"
        elif fault["class"] in args.sram_classes:
            expected = "pass or fail"
        else:
            expected = "pass"
        if error:
            agree, result, patterns, seconds = False, f"error: {error}", "-", "-"
        else:
            agree, result = judge_fault(outcome, fault["first"], fault["class"] in args.sram_classes)
            patterns = fault["first"] + 1 if fault["first"] is not None else summary["patterns"]
            seconds = outcome["seconds"]
            if outcome["mismatches"]:
                first = outcome["first"][0]
                result += f" ({first['signal']} got {first['got']}, {describe(summary, first)})"
        rows.append([f"{index:02d}", fault["id"], f"{fault['instance']}/{fault['pin']}", f"SA{fault['value']}",
                     fault["unit"], fault["class"], str(patterns), result, expected, "yes" if agree else "no",
                     str(seconds)])
    header = ["run", "fault", "pin", "stuck", "unit", "class", "patterns run", "result", "expected", "agree", "s"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    table = args.work / "fault_injection.txt"
    table.write_text(f"# generated by scripts/pattern_run.py from {args.campaign} and {args.stil}, seed {args.seed}\n"
                     + "\n".join(lines) + "\n")
    (args.work / "fault_injection.json").write_text(json.dumps(
        [{"fault": fault, "outcome": outcome, "error": error} for fault, outcome, error in results], indent=1) + "\n")
    print("\n".join(lines))
    disagree = [row[0] for row in rows if row[9] != "yes"]
    units = len({fault["unit"] for fault in detected})
    text = (f"{len(detected)} detected faults in {units} units and {len(undetected)} undetected ones injected, "
            f"{wall:.0f} s on {args.jobs} jobs, table {table}")
    if disagree:
        raise RunError(f"runs {' '.join(disagree)} disagree with the generator; {text}")
    print(f"PASS  pattern_run: every fault injection agrees with the generator; {text}")


# ----------------------------------------------------------------------------
# Chain test faults
# ----------------------------------------------------------------------------

# Rules by which the generator credits a fault to the chain test, in the
# order in which it applies them
CHAIN_RULES = ("scan path", "clock network", "scan enable low at a scan flop", "reset held at a scan flop",
               "scan-out mux select")
TEST_CONSTANTS = {"test_mode": 1, "rst_n": 1, "hc_rst_n": 1, "scan_en": 0}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_[12]$")
FLUSH_FAIL = re.compile(r"^FAIL  scan_shift: (\d+) of (\d+) scan-out bits wrong or unknown$", re.M)
FLUSH_MISMATCH = re.compile(r"^MISMATCH chain (\d+) cycle (\d+): ho_data=(\S+) expected (\S+)$", re.M)


class ChainRules:
    # The generator's chain-test rules traced again on the netlist: the pins
    # of the scan paths and of the clock paths of the scan flops, and the
    # scan enable, reset and scan-out select trees with their parity

    def __init__(self, netlist):
        from scan_shift import read_netlist
        cells, loads = read_netlist(netlist)
        self.cells = {label.lstrip("\\"): value for label, value in cells.items()}
        self.loads = {}
        self.drivers = {}
        for net, pins in loads.items():
            for label, pin in pins:
                label = label.lstrip("\\")
                if self.is_output(label, pin):
                    self.drivers[net] = (label, pin)
                else:
                    self.loads.setdefault(net, []).append((label, pin))
        self.constants = self.test_constants()
        flops = sorted(label for label, (cell, _) in self.cells.items() if SCAN_FLOP.match(cell))
        selects = sorted((label, "S") for label, (cell, _) in self.cells.items()
                         if cell.startswith("sg13g2_mux2") and "scan_mux" in label and not label.startswith("spare_"))
        self.scan_pins = self.trace_chains()
        self.clock_pins = self.trace_clocks(flops)
        # A flop whose scan and data inputs carry one value starts no scan
        # enable tree, as in the generator: its scan enable selects nothing
        enabled = [flop for flop in flops if not self.same_value(flop)]
        self.trees = [("scan enable low at a scan flop", self.trace_back([(flop, "SCE") for flop in enabled])),
                      ("reset held at a scan flop", self.trace_back([(flop, "RESET_B") for flop in flops])),
                      ("scan-out mux select", self.trace_back(selects))]

    def source(self, net):
        # The net and inversion parity that a net takes through buffers and
        # inverters
        parity = 0
        for _ in range(len(self.cells) + 1):
            driver = self.drivers.get(net)
            if driver is None or not PASS_CELL.match(self.cells[driver[0]][0]):
                break
            cell, pins = self.cells[driver[0]]
            parity ^= cell.startswith("sg13g2_inv")
            net = pins.get("A")
        return net, parity

    def same_value(self, flop):
        pins = self.cells[flop][1]
        return pins.get("SCD") is not None and pins.get("D") is not None and \
            self.source(pins["SCD"]) == self.source(pins["D"])

    def is_output(self, label, pin):
        return pin in OUTPUT_PINS or (self.cells[label][0].startswith("sg13g2_IOPadOut") and pin == "pad")

    def output(self, label):
        return "Y" if self.cells[label][0].startswith("sg13g2_inv") else "X"

    def test_constants(self):
        values = {}
        for cell, pins in self.cells.values():
            if cell == "sg13g2_tiehi" and "L_HI" in pins:
                values[pins["L_HI"]] = 1
            elif cell == "sg13g2_tielo" and "L_LO" in pins:
                values[pins["L_LO"]] = 0
            elif cell == "sg13g2_IOPadIn" and pins.get("pad") in TEST_CONSTANTS and "p2c" in pins:
                values[pins["p2c"]] = TEST_CONSTANTS[pins["pad"]]
        frontier = list(values)
        while frontier:
            net = frontier.pop()
            for label, pin in self.loads.get(net, []):
                cell, pins = self.cells[label]
                out = pins.get(self.output(label))
                if PASS_CELL.match(cell) and pin == "A" and out and out not in values:
                    values[out] = values[net] ^ cell.startswith("sg13g2_inv")
                    frontier.append(out)
        return values

    # Mux selects are followed from the test pins and ties through buffers
    # and inverters only. Where the generator's constants reach a select
    # through other logic, the rule counts below disagree and stop the run.
    def selected(self, label):
        select = self.constants.get(self.cells[label][1].get("S"))
        return None if select is None else "A1" if select else "A0"

    def next_links(self, net, path, seen, found):
        for label, pin in self.loads.get(net, []):
            cell, pins = self.cells[label]
            here = path + [(label, pin)]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((label, False, here))
            elif cell.startswith("sg13g2_mux2") and pin == "A1" and "scan_mux" in label:
                found.append((label, True, here))
            elif PASS_CELL.match(cell) and pin == "A" and label not in seen:
                seen.add(label)
                out = self.output(label)
                if pins.get(out):
                    self.next_links(pins[out], here + [(label, out)], seen, found)

    def trace_chains(self):
        pins = set()
        for chain in range(16):
            pad = f"u_pad_fe_bits_{chain}" if chain < 8 else f"u_pad_fe_wob_{chain - 8}"
            if pad not in self.cells:
                raise RunError(f"no pad {pad} in the netlist")
            pins |= {(pad, "pad"), (pad, "p2c")}
            net = self.cells[pad][1]["p2c"]
            for _ in range(len(self.cells)):
                links = []
                self.next_links(net, [], set(), links)
                if len(links) != 1:
                    raise RunError(f"chain {chain} forks or stops ({len(links)} links)")
                label, mux, path = links[0]
                pins.update(path)
                if mux:
                    break
                pins.add((label, "Q"))
                net = self.cells[label][1]["Q"]
            else:
                raise RunError(f"chain {chain} loops")

            pins.add((label, "X"))
            net = self.cells[label][1]["X"]
            while True:
                loads = self.loads.get(net, [])
                if len(loads) != 1:
                    raise RunError(f"test mux of chain {chain} does not drive one pad")
                label, pin = loads[0]
                pins.add((label, pin))
                cell, cell_pins = self.cells[label]
                if cell.startswith("sg13g2_IOPadOut"):
                    pins.add((label, "pad"))
                    break
                if not PASS_CELL.match(cell):
                    raise RunError(f"test mux of chain {chain} reaches {label} before its pad")
                pins.add((label, self.output(label)))
                net = cell_pins[self.output(label)]
        return pins

    def trace_clocks(self, flops):
        pins = set()
        for flop in flops:
            pins.add((flop, "CLK"))
            net = self.cells[flop][1]["CLK"]
            for _ in range(10000):
                driver = self.drivers.get(net)
                if driver is None:
                    break
                label = driver[0]
                cell, cell_pins = self.cells[label]
                pins.add(driver)
                if PASS_CELL.match(cell):
                    source = "A"
                elif cell.startswith("sg13g2_slgcp"):
                    source = "CLK"
                elif cell.startswith("sg13g2_IOPadIn"):
                    source = "pad"
                elif cell.startswith("sg13g2_mux2") and self.selected(label):
                    source = self.selected(label)
                else:
                    raise RunError(f"clock of {flop} passes {label} ({cell}), which the trace does not follow")
                pins.add((label, source))
                net = cell_pins[source]
            else:
                raise RunError(f"clock path of {flop} loops")
        return pins

    def trace_back(self, starts):
        tree = {}
        work = [(key, 0) for key in starts]
        seen = set()
        while work:
            key, parity = work.pop()
            if (key, parity) in seen:
                continue
            seen.add((key, parity))
            tree[key] = tree.get(key, 0) | 1 << parity
            driver = self.drivers.get(self.cells[key[0]][1].get(key[1]))
            if driver is None or (driver, parity) in seen:
                continue
            seen.add((driver, parity))
            tree[driver] = tree.get(driver, 0) | 1 << parity
            label = driver[0]
            cell = self.cells[label][0]
            if PASS_CELL.match(cell):
                work.append(((label, "A"), parity ^ cell.startswith("sg13g2_inv")))
            elif cell.startswith("sg13g2_IOPadIn"):
                work.append(((label, "pad"), parity))
            elif cell.startswith("sg13g2_mux2") and self.selected(label):
                work.append(((label, self.selected(label)), parity))
        return tree

    def rule(self, instance, pin, stuck):
        instance = instance.lstrip("\\")
        cell = self.cells.get(instance, ("", {}))[0]
        if instance.startswith("spare_") or cell == "sg13g2_antennanp":
            return None
        key = (instance, pin)
        if key in self.scan_pins:
            return "scan path"
        if key in self.clock_pins:
            return "clock network"
        for name, tree in self.trees:
            if tree.get(key, 0) >> stuck & 1:
                return name
        return None


def chain_rules_of(faults, rules, folder):
    # A collapsed fault takes the rule of its first member that has one, as
    # in the generator, so the members come from faults_uncollapsed.tsv
    members = folder / "faults_uncollapsed.tsv"
    summary = folder / "summary.json"
    for path in (members, summary):
        if not path.is_file():
            raise RunError(f"no {path.name} beside the fault list in {folder}")
    found = {}
    rows = [row for row in csv.reader(members.read_text().splitlines(), delimiter="\t")
            if row and not row[0].startswith("#")]
    header = rows[0] if rows else []
    try:
        columns = [header.index(name) for name in ("instance", "pin", "stuck", "box", "class", "representative")]
    except ValueError:
        raise RunError(f"unexpected header in {members}: {header}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise RunError(f"{members}:{number}: {len(row)} columns, the header has {len(header)}")
        instance, pin, stuck, box, cls, representative = (row[column] for column in columns)
        if stuck not in ("0", "1"):
            raise RunError(f"{members}:{number}: stuck value {stuck!r}")
        if box != "no" or cls != "DI" or representative in found:
            continue
        rule = rules.rule(instance, pin, int(stuck))
        if rule:
            found[representative] = rule
    counts = {name: 0 for name in CHAIN_RULES}
    for fault in faults:
        if fault["class"] == "DI":
            if fault["id"] not in found:
                raise RunError(f"fault {fault['id']} ({fault['instance']}/{fault['pin']} SA{fault['value']}) is "
                               f"credited to the chain test, but no member lies on a traced chain, clock or tree")
            counts[found[fault["id"]]] += 1
    listed = json.loads(summary.read_text()).get("rules", {}).get("DI", {})
    if counts != {name: listed.get(name, 0) for name in CHAIN_RULES}:
        raise RunError(f"chain-test rules traced here {counts} differ from the generator's {listed}")
    return found, counts


def draw_chain(faults, found, args):
    generator = random.Random(args.seed)
    drawn = []
    for name in CHAIN_RULES:
        pool = [fault for fault in faults if fault["class"] == "DI" and found[fault["id"]] == name]
        if len(pool) < args.per_rule:
            raise RunError(f"only {len(pool)} faults of the rule {name}, {args.per_rule} wanted")
        drawn += [dict(fault, rule=name) for fault in generator.sample(pool, args.per_rule)]
    pool = [fault for fault in faults if fault["class"] == "SH"]
    drawn += [dict(fault, rule="shift only") for fault in generator.sample(pool, min(args.shift_only, len(pool)))]
    return drawn


def read_chain_list(path):
    rows = [row for row in csv.reader(path.read_text().splitlines(), delimiter="\t")
            if row and not row[0].startswith("#")]
    if len(rows) < 2 or rows[0] != ["rule", "class", "instance", "pin", "stuck"]:
        raise RunError(f"{path} must hold the columns rule, class, instance, pin, stuck and one fault or more")
    faults = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 5 or row[4] not in ("0", "1"):
            raise RunError(f"{path}:{number}: unparsed line {row}")
        faults.append({"id": "-", "unit": "-", "first": None, "rule": row[0], "class": row[1], "instance": row[2],
                       "pin": row[3], "value": row[4]})
    return faults


def flush(args, work, fault_folder=None, netlist=None):
    # The chain shift run of the own checks, with the fault forced where given
    command = [sys.executable, str(SCRIPTS / "scan_shift.py"), "--netlist", str(args.netlist), "--models", *args.models,
               "--simulator", args.simulator, f"--options={args.options}", "--work", str(work),
               "--timeout", str(args.timeout or 600)]
    if fault_folder:
        command += ["--fault-folder", str(fault_folder)]
    if netlist:
        command += ["--sim-netlist", str(netlist)]
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    run = subprocess.run(command, capture_output=True, text=True)
    seconds = round(time.monotonic() - start, 1)
    (work / "scan_shift.log").write_text(run.stdout + run.stderr)
    mismatches = FLUSH_MISMATCH.findall(run.stdout)
    failed = FLUSH_FAIL.search(run.stdout)
    if run.returncode == 0 and "PASS  scan_shift:" in run.stdout:
        errors = 0
    elif run.returncode == 1 and failed and int(failed.group(1)) > 0 and mismatches:
        errors = int(failed.group(1))
    else:
        last = (run.stdout + run.stderr).strip().splitlines()
        raise RunError(f"chain shift run ended with code {run.returncode}: {last[-1] if last else 'no output'}")
    if not (work / "simulation.log").is_file():
        raise RunError(f"chain shift run left no {work}/simulation.log")
    first = mismatches[0] if mismatches else None
    return {"errors": errors, "seconds": seconds,
            "first": {"chain": int(first[0]), "cycle": int(first[1]), "got": first[2], "expected": first[3]}
            if first else None}


def chain_inject(args, summary, fault, index):
    folder = args.work / ("reference" if fault is None else f"faults/{index:02d}")
    netlist = None
    try:
        if fault is None:
            force_folder = None
        else:
            force_folder, netlist = write_force(folder, fault["instance"], fault["pin"], fault["value"],
                                                args.netlist_text)
        shift = flush(args, folder / "flush", force_folder, netlist)
        replay = simulate(args, args.work / "vectors", summary, folder / "patterns", fault_folder=force_folder,
                          netlist=netlist)
        if not (folder / "patterns" / "simulation.log").is_file():
            raise RunError(f"pattern run left no {folder}/patterns/simulation.log")
    except RunError as error:
        return fault, None, None, str(error)
    finally:
        if netlist and netlist.is_file():
            netlist.unlink()
    return fault, shift, replay, None


def chain_verdict(shift, replay):
    runs = [name for name, failed in (("flush", shift["errors"] > 0), ("patterns", replay["mismatches"] > 0))
            if failed]
    return " and ".join(runs) if runs else "none"


def chain_campaign(args):
    netlist = pathlib.Path(args.netlist)
    args.netlist_text = netlist.read_text()
    rules = ChainRules(netlist)
    if args.chain_list:
        chosen = read_chain_list(pathlib.Path(args.chain_list))
        source = args.chain_list
    else:
        path = pathlib.Path(args.chain_campaign)
        faults = read_faults(path)
        found, counts = chain_rules_of(faults, rules, path.parent)
        print("pattern_run: chain-test faults by rule, traced as the generator counts them: "
              + ", ".join(f"{name} {count}" for name, count in counts.items()))
        chosen = draw_chain(faults, found, args)
        source = f"{args.chain_campaign}, seed {args.seed}"
    for fault in chosen:
        if fault["instance"].lstrip("\\") not in rules.cells:
            raise RunError(f"fault instance {fault['instance']} is not in {netlist}")
    summary = convert(args.stil, args.work / "vectors", args.patterns)

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(chain_inject, args, summary, fault, index)
                   for index, fault in enumerate([None] + chosen, start=-1)]
        results = [future.result() for future in futures]
    wall = time.monotonic() - start

    _, shift, replay, error = results[0]
    if error:
        raise RunError(f"run without a fault: {error}")
    if shift["errors"] or replay["mismatches"]:
        raise RunError(f"run without a fault fails ({shift['errors']} chain shift errors, {replay['mismatches']} "
                       f"pattern mismatches), so no fault can be judged")
    print(f"pattern_run: run without a fault passes the chain shift run and {summary['patterns']} patterns "
          f"({replay['compares']} compares)")

    rows = []
    for index, (fault, shift, replay, error) in enumerate(results[1:]):
        judged = fault["class"] == "DI"
        if error:
            flush_text, pattern_text, verdict, seconds = "-", "-", f"error: {error}", "-"
        else:
            first = shift["first"]
            flush_text = (f"fail, {shift['errors']} bits, chain {first['chain']} cycle {first['cycle']} got "
                          f"{first['got']}" if shift["errors"] else "pass")
            if replay["mismatches"]:
                first = replay["first"][0]
                pattern_text = (f"fail, {replay['mismatches']} bits, {first['signal']} got {first['got']} in the "
                                f"{describe(summary, first)}")
            else:
                pattern_text = "pass"
            caught = chain_verdict(shift, replay)
            if judged:
                verdict = "miss" if caught == "none" else f"caught by {caught}"
            else:
                verdict = "recorded, passes both" if caught == "none" else f"recorded, fails in {caught}"
            seconds = f"{shift['seconds'] + replay['seconds']:.0f}"
        rows.append([f"{index:02d}", fault["rule"], fault["id"], f"{fault['instance']}/{fault['pin']}",
                     f"SA{fault['value']}", fault["class"], flush_text, pattern_text, verdict, seconds])
    header = ["run", "rule", "fault", "pin", "stuck", "class", "chain shift run (flush)",
              f"pattern run ({summary['patterns']} patterns)", "verdict", "s"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    table = args.work / "chain_injection.txt"
    table.write_text(f"# generated by scripts/pattern_run.py from {source} and {args.stil}\n" + "\n".join(lines) + "\n")
    (args.work / "chain_injection.json").write_text(json.dumps(
        [{"fault": fault, "flush": shift, "patterns": replay, "error": error}
         for fault, shift, replay, error in results], indent=1) + "\n")
    print("\n".join(lines))

    judged = [row for row in rows if row[5] == "DI"]
    errors = [row[0] for row in rows if row[8].startswith("error")]
    missed = [row[0] for row in judged if row[8] == "miss"]
    by_run = {name: sum(row[8] == f"caught by {name}" for row in judged)
              for name in ("flush and patterns", "flush", "patterns")}
    text = (f"{len(judged)} chain-test faults ({', '.join(f'{name} {by_run[name]}' for name in by_run)}, "
            f"missed {len(missed)}) and {len(rows) - len(judged)} others forced, {wall:.0f} s on {args.jobs} jobs, "
            f"table {table}")
    if errors or missed:
        problems = ([f"runs {' '.join(errors)} did not finish"] if errors else []) + \
                   ([f"runs {' '.join(missed)} missed"] if missed else [])
        raise RunError(f"{'; '.join(problems)}; {text}")
    print(f"PASS  pattern_run: every chain-test fault makes the chain shift run or the pattern run fail; {text}")


# ----------------------------------------------------------------------------
# Single runs
# ----------------------------------------------------------------------------

def single(args):
    if args.flip:
        folder = args.work / "vectors_flip"
    elif args.patterns:
        folder = args.work / f"vectors_first{args.patterns}"
    elif args.per_clock:
        folder = args.work / f"vectors_per_clock{args.per_clock}"
    elif args.select:
        folder = args.work / "vectors_selected"
    else:
        folder = args.work / "vectors"
    summary = convert(args.stil, folder, None if args.fault else args.patterns, args.flip, args.per_clock, args.select)
    label = f"{summary['patterns']} patterns of {args.stil}"
    fault_folder = None
    fault_netlist = None
    cycles = None
    detecting = None
    if args.fault:
        try:
            instance, pin, value = args.fault.split(",")
        except ValueError:
            raise RunError(f"fault {args.fault!r} must read INSTANCE,PIN,VALUE")
        if instance.lstrip("\\") not in instance_names(pathlib.Path(args.netlist)):
            raise RunError(f"no instance {instance} in {args.netlist}")
        fault_folder, fault_netlist = write_force(args.work / "fault", instance, pin, value,
                                                  pathlib.Path(args.netlist).read_text())
        if args.detected_by not in (None, "-"):
            detecting = int(args.detected_by)
            cycles = last_cycle(summary, detecting)
            label = f"{detecting + 1} patterns of {args.stil} with {instance}/{pin} stuck at {value}"
        else:
            label += f" with {instance}/{pin} stuck at {value}"
    outcome = simulate(args, folder, summary, args.work / ("fault" if args.fault else "run"),
                       cycles=cycles, fault_folder=fault_folder, threads=args.threads, netlist=fault_netlist)
    patterns = summary["patterns"] if cycles is None else detecting + 1
    record = {"stil": str(args.stil), "netlist": str(args.netlist), "patterns": patterns,
              "seconds_per_pattern": round(outcome["seconds"] / patterns, 3), "flipped": summary["flipped"],
              "fault": args.fault, "convert_seconds": summary.get("convert_seconds"), **outcome}
    (args.work / "result.json").write_text(json.dumps(record, indent=1) + "\n")
    for line in mismatch_lines(summary, outcome):
        print(line)
    figures = (f"{outcome['cycles']} cycles, {outcome['compares']} compares, {outcome['mismatches']} mismatches, "
               f"{outcome['seconds']:.0f} s ({record['seconds_per_pattern']:.2f} s per pattern)")

    if args.flip:
        flipped = summary["flipped"]
        exact = outcome["mismatches"] == 1 and outcome["first"][0]["cycle"] == flipped["cycle"] \
            and outcome["first"][0]["signal"] == flipped["signal"] \
            and outcome["first"][0]["got"] == str(flipped["original"])
        if not exact:
            raise RunError(f"the flipped bit ({flipped['signal']} in cycle {flipped['cycle']}) is not the one "
                           f"mismatch reported; {figures}")
        print(f"PASS  pattern_run: the bench reports exactly the flipped bit, {flipped['signal']} in cycle "
              f"{flipped['cycle']} (pattern {flipped['pattern']}); {figures}")
    elif args.fault:
        agree, result = judge_fault(outcome, detecting)
        expected = f"fail in pattern {detecting}" if detecting is not None else "pass"
        if not agree:
            raise RunError(f"{label}: {result}, expected {expected}; {figures}")
        print(f"PASS  pattern_run: {label}: {result} as expected; {figures}")
    else:
        if outcome["compares"] == 0:
            raise RunError(f"no bit compared in {label}")
        if outcome["mismatches"]:
            raise RunError(f"{label}: {figures}")
        print(f"PASS  pattern_run: {label} on {args.netlist}: {figures}")


def main():
    parser = argparse.ArgumentParser(description="Run scan patterns in STIL on a netlist, with fault injection.")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--options", default="", help="simulator options for a netlist without timing")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--patterns", type=int, help="run the first N patterns only")
    parser.add_argument("--per-clock", type=int, help="run the first N patterns of each capture clock only")
    parser.add_argument("--select", help="run the listed patterns only (comma-separated indices)")
    parser.add_argument("--flip", help="PATTERN,SIGNAL,STROBE: one flipped expected bit, which must be the only "
                                       "mismatch (STROBE a shift number, first or capture)")
    parser.add_argument("--fault", help="INSTANCE,PIN,VALUE: stuck-at fault forced in the netlist")
    parser.add_argument("--detected-by", help="first pattern detecting --fault, or - where none does")
    parser.add_argument("--campaign", help="faults.tsv of the generator: draw faults and inject each")
    parser.add_argument("--chain-campaign", help="faults.tsv of the generator: draw chain-test and shift-only faults "
                                                 "and run the chain shift and the patterns with each")
    parser.add_argument("--chain-list", help="faults to force instead of a draw: columns rule, class, instance, "
                                             "pin, stuck")
    parser.add_argument("--per-rule", type=int, default=3, help="chain-test faults drawn for each rule")
    parser.add_argument("--shift-only", type=int, default=3, help="SH faults drawn")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=24, help="DT faults to draw")
    parser.add_argument("--units", type=int, default=6, help="least number of units the DT faults come from")
    parser.add_argument("--undetected", type=int, default=6, help="undetected faults to draw")
    parser.add_argument("--undetected-classes", default="RE,AB,SR,BL,UD",
                        type=lambda text: set(text.split(",")))
    parser.add_argument("--sram-classes", default="SR", type=lambda text: set(filter(None, text.split(","))),
                        help="undetected classes whose faults the simulated SRAM contents may still expose")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, help="simulator threads of a single run")
    parser.add_argument("--show", type=int, default=20, help="mismatches printed")
    parser.add_argument("--timeout", type=int, help="seconds for one simulation")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    if not pathlib.Path(args.netlist).is_file():
        print(f"FAIL  pattern_run: no netlist {args.netlist}")
        sys.exit(1)
    if args.patterns is not None and args.patterns < 1:
        print("FAIL  pattern_run: --patterns must be 1 or more")
        sys.exit(1)
    if args.per_clock is not None and args.per_clock < 1:
        print("FAIL  pattern_run: --per-clock must be 1 or more")
        sys.exit(1)
    if sum(option is not None for option in (args.patterns, args.per_clock, args.select)) > 1:
        print("FAIL  pattern_run: --patterns, --per-clock and --select exclude each other")
        sys.exit(1)
    if (args.per_clock or args.select) and (args.campaign or args.chain_campaign or args.chain_list):
        print("FAIL  pattern_run: --per-clock and --select serve single runs only")
        sys.exit(1)
    try:
        if args.chain_campaign or args.chain_list:
            chain_campaign(args)
        elif args.campaign:
            campaign(args)
        else:
            single(args)
    except RunError as error:
        print(f"FAIL  pattern_run: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
