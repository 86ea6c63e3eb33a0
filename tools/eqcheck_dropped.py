#!/usr/bin/env python3
# ============================================================================
# eqcheck_dropped.py   Instances an equivalence pass drops, by kind
# ============================================================================

import argparse
import ast
import collections
import pathlib
import re
import sys

# Kinds that may be dropped or let off, with the reason
KINDS = [
    (re.compile(r"^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$"), "supply pad",
     "supply pads of the core and the pad ring, whose pins are all supply pins, left unconnected in the netlists"),
    (re.compile(r"^sg13g2_Filler\d+$"), "pad ring filler",
     "spacers between the pads, without pins"),
    (re.compile(r"^sg13g2_Corner$"), "pad ring corner",
     "corners of the pad ring, without pins"),
    (re.compile(r"^sg13g2_antennanp$"), "antenna diode",
     "diodes placed by the router against antenna violations, which only load a net"),
]

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\"[^\"]*\"|[A-Za-z_$][\w$]*|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "integer", "defparam"}
VERDICT = re.compile(r"Verdict: EQUIVALENT \(exit 0\): (.*)$", re.M)
DROPPED = re.compile(r"instances dropped: (\d+) in the golden, (\d+) in the candidate")
LET_OFF = re.compile(r"cells of the candidate that only load a net let off: (\d+)")


def fail(text):
    print(f"FAIL  eqcheck_dropped: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Job, libraries and netlists
# ----------------------------------------------------------------------------

def read_job(path):
    designs = []
    libraries = None
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("  - ") and any(l.startswith("input_paths:") for l in lines[:number]):
            entry = ast.literal_eval(line[4:].strip())
            designs.append([entry] if isinstance(entry, str) else list(entry))
        elif line.startswith("liberty_files:"):
            libraries = ast.literal_eval(line.split(":", 1)[1].strip())
    if len(designs) != 2 or libraries is None:
        fail(f"{path} holds no input_paths of two designs or no liberty_files")
    return designs, libraries


def read_liberty(path):
    """Cell names and, for each, whether it has an output or inout pin."""
    cells = {}
    text = path.read_text()
    starts = [(match.start(), match.group(1).strip('"'))
              for match in re.finditer(r"\bcell\s*\(\s*(\"?[\w$]+\"?)\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = bool(re.search(r"\bdirection\s*:\s*\"?(output|inout)", text[start:end]))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def skip_group(tokens, index):
    """Index past the parenthesised group that starts at tokens[index]."""
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced parentheses")


def read_verilog(paths):
    """Modules defined, and instances as (cell, name, connected)."""
    modules = set()
    instances = []
    for path in paths:
        tokens = [t for t in TOKEN.findall(path.read_text()) if not t.startswith(("//", "/*"))]
        index = 0
        inside = False
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                modules.add(tokens[index + 1].lstrip("\\"))
                inside = True
                index = tokens.index(";", index) + 1
                continue
            if token == "endmodule":
                inside = False
                index += 1
                continue
            if not inside or token in KEYWORDS or token == ";":
                index = tokens.index(";", index) + 1 if token != ";" else index + 1
                continue
            cell = token.lstrip("\\")
            index += 1
            if tokens[index] == "#":
                index = skip_group(tokens, index + 1)
            while True:
                name = tokens[index]
                if tokens[index + 1] != "(":
                    fail(f"{path}: unparsed instance {name} of {cell}")
                end = skip_group(tokens, index + 1)
                connected = end - index > 3
                instances.append((cell, name.lstrip("\\"), connected))
                index = end
                if tokens[index] == ";":
                    index += 1
                    break
                if tokens[index] != ",":
                    fail(f"{path}: unparsed instance {name} of {cell}")
                index += 1
    return modules, instances


def kind_of(cell):
    for pattern, kind, reason in KINDS:
        if pattern.match(cell):
            return kind, reason
    return None, None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Lists the instances that an eqcheck pass drops or lets off.")
    parser.add_argument("folder", type=pathlib.Path, help="working folder of the job")
    parser.add_argument("--log", default="eqcheck.log")
    parser.add_argument("--out", default="dropped.txt")
    args = parser.parse_args()

    folder = args.folder
    log_path = folder / args.log
    if not log_path.is_file():
        fail(f"no {log_path}")
    verdict = VERDICT.search(log_path.read_text())
    if not verdict:
        fail(f"{log_path} holds no pass line")
    claim = verdict.group(1)
    dropped = DROPPED.search(claim)
    let_off = LET_OFF.search(claim)
    claimed = {"golden": int(dropped.group(1)) if dropped else 0,
               "candidate": int(dropped.group(2)) if dropped else 0,
               "let off": int(let_off.group(1)) if let_off else 0}

    designs, library_names = read_job(folder / "job.yaml")
    library = {}
    for name in library_names:
        library.update(read_liberty(folder / name))

    found = collections.defaultdict(list)
    for role, inputs in zip(("golden", "candidate"), designs):
        modules, instances = read_verilog([folder / name for name in inputs if name.endswith(".v")])
        for cell, name, connected in instances:
            if cell.startswith("$") or cell in modules:
                continue
            if cell not in library:
                if connected:
                    fail(f"{role} instance {name} of {cell}, which nothing defines, has connections")
                found[role].append((cell, name))
            elif role == "candidate" and not library[cell]:
                found["let off"].append((cell, name))

    rows = []
    for role in ("golden", "candidate", "let off"):
        if len(found[role]) != claimed[role]:
            fail(f"{len(found[role])} instances found as {role}, the pass line says {claimed[role]}")
        for cell, count in sorted(collections.Counter(cell for cell, _ in found[role]).items()):
            kind, reason = kind_of(cell)
            if kind is None:
                fail(f"{role} cell {cell} is of no known kind")
            rows.append((role, kind, cell, count, reason))

    lines = ["# generated-by: tools/eqcheck_dropped.py",
             f"# {log_path}",
             "",
             "Dropped instances are of cells that neither the libraries nor the Verilog files of the job",
             "define. Cells let off are library cells without an output pin.",
             "",
             f"{'Design':<10} {'Action':<8} {'Kind':<16} {'Cell':<22} {'Count':>5}  Reason"]
    for role, kind, cell, count, reason in rows:
        design, action = ("candidate", "let off") if role == "let off" else (role, "dropped")
        lines.append(f"{design:<10} {action:<8} {kind:<16} {cell:<22} {count:>5}  {reason}")
    lines += ["", f"Totals: {claimed['golden']} dropped in the golden, {claimed['candidate']} dropped "
              f"in the candidate, {claimed['let off']} let off in the candidate, as the pass line says", ""]
    for role in ("golden", "candidate", "let off"):
        lines.append(f"{role}:")
        lines += [f"  {cell:<22} {name}" for cell, name in sorted(found[role])]
    (folder / args.out).write_text("\n".join(lines) + "\n")
    print(f"PASS  eqcheck_dropped: {claimed['golden']} golden and {claimed['candidate']} candidate instances "
          f"dropped, {claimed['let off']} let off, all of known kinds, in {folder / args.out}")


if __name__ == "__main__":
    main()
