#!/usr/bin/env python3
# ============================================================================
# tables.py   EFMPlus code, sync patterns and generated RTL tables
# ============================================================================

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wobble  # noqa: E402

CODE_SEED      = 0x5EED
SYNC_SEED      = 0x51C
SYNC_TRIES     = 100
STATES         = (1, 2, 3, 4)
MAIN_BYTES     = 256
SUB_BYTES      = 88
CODE_BITS      = 16
MIN_RUN        = 2
MAX_RUN        = 10
SYNC_BITS      = 32
SYNC_TAIL_BITS = 18
SYNC_HEAD_BITS = SYNC_BITS - SYNC_TAIL_BITS
SYNC_LONG_RUN  = 13
SYNC_MIN_DIST  = 4
MAX_TOLERANCE  = 3
SWAP_TRIES     = 20000

# The tail holds the 14T run (13 zeros between two ones) and ends on a one,
# so every sync leads to state 1. Three leading zeros keep the pattern's
# shifted copies at least 4 bits away at shifts of 1 to 3 bits.
SYNC_TAIL = 0b000100000000000001

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
JSON_PATH    = os.path.join(REPO, "model", "efm_code.json")
PKG_PATH     = os.path.join(REPO, "rtl", "efmd_tables_pkg.sv")
DECODER_PATH = os.path.join(REPO, "rtl", "efm_decode_table.sv")

TABLE_FORMAT = """\
Table file format (--table): one entry a line, '#' starts a comment.
  main STATE BYTE CODEWORD NEXT     main table, STATE 1..4, BYTE 0..255
  sub  STATE BYTE CODEWORD NEXT     substitute table, BYTE 0..87
  sync INDEX PATTERN                optional, INDEX 0..15 = 2*k + variant
Numbers are decimal or 0x hex, CODEWORD is 16 bits with bit 15 first in
time, NEXT is the state 1..4 that follows the codeword, PATTERN is 32 bits
with bit 31 first. All 1024 main and 352 substitute entries are required.
Without sync lines the project's own sync patterns are used. The file is
checked against the same rules as the generated code."""


# ============================================================================
# Run-length rules
# ============================================================================

def run_profile(codeword):
    """Return (lead, trail) zeros of a 16-bit word, or None if it breaks RLL."""
    ones = [i for i in range(CODE_BITS) if (codeword >> (CODE_BITS - 1 - i)) & 1]
    if not ones:
        return None
    for first, second in zip(ones, ones[1:]):
        if not MIN_RUN <= second - first - 1 <= MAX_RUN:
            return None
    return ones[0], CODE_BITS - 1 - ones[-1]


def state_members(codeword):
    """States whose table may hold this codeword (leading zeros, b15, b3)."""
    profile = run_profile(codeword)
    if profile is None:
        return set()
    return members_by_lead(codeword, profile[0])


def members_by_lead(word, lead):
    b15 = (word >> 15) & 1
    b3 = (word >> 3) & 1
    members = set()
    if 2 <= lead <= 9:
        members.add(1)
    if lead <= 5 and not b15 and not b3:
        members.add(2)
    if lead <= 5 and (b15 or b3):
        members.add(3)
    if lead <= 1:
        members.add(4)
    return members


def next_states(trail):
    if trail <= 1:
        return (1,)
    if trail <= 5:
        return (2, 3)
    if trail <= 9:
        return (4,)
    return ()


# ============================================================================
# Code construction
# ============================================================================

def _keys():
    """All (codeword, next state) pairs that the rules allow."""
    keys = []
    for codeword in range(1 << CODE_BITS):
        profile = run_profile(codeword)
        if profile is None or profile[0] > 9:
            continue
        for state in next_states(profile[1]):
            keys.append((codeword, state))
    return keys


def _parity(codeword):
    return bin(codeword).count("1") & 1


def build_code(seed=CODE_SEED):
    """Build main and substitute tables of all four states.

    Every key (codeword, next state) belongs to one or two states. A unit is
    a group of keys that covers each state once: {1,2}+{3,4}, {2,4}+{1,3} or
    {2,4}+{3,4}+{1}. Bytes 0..87 get two units (main and substitute), the
    others one, and each key decodes to the byte of its unit.
    """
    rng = random.Random(seed)
    pools = {}
    for key in _keys():
        kind = tuple(sorted(state_members(key[0])))
        pools.setdefault(kind, []).append(key)

    units_needed = MAIN_BYTES + SUB_BYTES
    count_a = len(pools[(1, 2)])
    count_b = len(pools[(1, 3)])
    count_c = units_needed - count_a - count_b
    needed = {(1, 2): count_a, (1, 3): count_b, (1,): count_c,
              (2, 4): count_b + count_c, (3, 4): count_a + count_c}

    # spare keys: whole single-key codewords, so they decode as invalid
    for kind, pool in pools.items():
        surplus = len(pool) - needed[kind]
        if surplus < 0:
            raise SystemExit("code construction: too few keys of states %s" % (kind,))
        singles = [key for key in pool if len(next_states(run_profile(key[0])[1])) == 1]
        spare = set(rng.sample(singles, surplus))
        pool[:] = [key for key in pool if key not in spare]
        rng.shuffle(pool)

    units = []
    for _ in range(count_a):
        units.append([pools[(1, 2)].pop(), pools[(3, 4)].pop()])
    for _ in range(count_b):
        units.append([pools[(2, 4)].pop(), pools[(1, 3)].pop()])
    for _ in range(count_c):
        units.append([pools[(2, 4)].pop(), pools[(3, 4)].pop(), pools[(1,)].pop()])
    rng.shuffle(units)

    covers = [{state: [key for key in unit if state in state_members(key[0])] for state in STATES}
              for unit in units]
    byte_units = []
    position = 0
    for b in range(MAIN_BYTES):
        count = 2 if b < SUB_BYTES else 1
        byte_units.append(list(range(position, position + count)))
        position += count

    # main and substitute of a byte should differ in parity, which gives the
    # encoder a free choice of the NRZI level after the codeword
    def score(b):
        if b >= SUB_BYTES:
            return 0
        first, second = byte_units[b]
        total = 0
        for state in STATES:
            parities_first = {_parity(key[0]) for key in covers[first][state]}
            parities_second = {_parity(key[0]) for key in covers[second][state]}
            if parities_first | parities_second == {0, 1}:
                total += 1
        return total

    for _ in range(SWAP_TRIES):
        b1 = rng.randrange(SUB_BYTES)
        b2 = rng.randrange(MAIN_BYTES)
        if b1 == b2:
            continue
        i1 = rng.randrange(len(byte_units[b1]))
        i2 = rng.randrange(len(byte_units[b2]))
        before = score(b1) + score(b2)
        byte_units[b1][i1], byte_units[b2][i2] = byte_units[b2][i2], byte_units[b1][i1]
        if score(b1) + score(b2) < before:
            byte_units[b1][i1], byte_units[b2][i2] = byte_units[b2][i2], byte_units[b1][i1]

    main = {state: [None] * MAIN_BYTES for state in STATES}
    sub = {state: [None] * SUB_BYTES for state in STATES}
    for b in range(MAIN_BYTES):
        for state in STATES:
            choices = [covers[u][state] for u in byte_units[b]]
            if len(choices) == 1:
                main[state][b] = choices[0][0]
                continue
            pairs = [(first, second) for first in choices[0] for second in choices[1]]
            pairs.sort(key=lambda pair: _parity(pair[0][0]) == _parity(pair[1][0]))
            main[state][b], sub[state][b] = pairs[0]
    return {"main": main, "sub": sub}


# ============================================================================
# Table file
# ============================================================================

def _number(text):
    return int(text, 0)


def read_table(path):
    main = {state: [None] * MAIN_BYTES for state in STATES}
    sub = {state: [None] * SUB_BYTES for state in STATES}
    sync = [None] * 16
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields[0] in ("main", "sub") and len(fields) == 5:
                    state, byte, codeword, following = (_number(f) for f in fields[1:])
                    target = main if fields[0] == "main" else sub
                    if not 0 <= byte < len(target[state]) or not 0 <= codeword <= 0xFFFF:
                        raise ValueError("value out of range")
                    if target[state][byte] is not None:
                        raise ValueError("entry given twice")
                    target[state][byte] = (codeword, following)
                elif fields[0] == "sync" and len(fields) == 3:
                    index, pattern = _number(fields[1]), _number(fields[2])
                    if not 0 <= index < 16 or sync[index] is not None or not 0 <= pattern <= 0xFFFFFFFF:
                        raise ValueError("bad or repeated sync entry")
                    sync[index] = pattern
                else:
                    raise ValueError("unknown entry")
            except (ValueError, KeyError, IndexError) as error:
                raise SystemExit("%s:%d: cannot read '%s' (%s)" % (path, number, line.strip(), error))
    for name, table in (("main", main), ("sub", sub)):
        for state in STATES:
            missing = [b for b, entry in enumerate(table[state]) if entry is None]
            if missing:
                raise SystemExit("%s: %s table of state %d lacks byte %d" % (path, name, state, missing[0]))
    if all(pattern is None for pattern in sync):
        sync = None
    elif any(pattern is None for pattern in sync):
        raise SystemExit("%s: give all 16 sync patterns or none" % path)
    return {"main": main, "sub": sub}, sync


def table_text(code, patterns):
    """The code in the --table file format."""
    lines = ["# state byte codeword next_state"]
    for name, key, size in (("main", "main", MAIN_BYTES), ("sub", "sub", SUB_BYTES)):
        for state in STATES:
            for b in range(size):
                codeword, following = code[key][state][b]
                lines.append("%s %d %3d 0x%04x %d" % (name, state, b, codeword, following))
    for index, pattern in enumerate(patterns):
        lines.append("sync %2d 0x%08x" % (index, pattern))
    return "\n".join(lines) + "\n"


# ============================================================================
# Code checks
# ============================================================================

def decode_map(code):
    """Return key -> byte for every (codeword, next state) of the tables."""
    mapping = {}
    for name, size in (("main", MAIN_BYTES), ("sub", SUB_BYTES)):
        for state in STATES:
            for b in range(size):
                key = tuple(code[name][state][b])
                if mapping.setdefault(key, b) != b:
                    raise ValueError("key %04x/%d stands for bytes %d and %d" % (key[0], key[1], mapping[key], b))
    return mapping


def decoder_cases(code):
    """Split the decode map into one-meaning and two-meaning codewords.

    Returns (single, paired): single[codeword] = byte, paired[codeword] =
    (byte after a state-2 word, byte after a state-3 word).
    """
    by_word = {}
    for (codeword, state), b in decode_map(code).items():
        by_word.setdefault(codeword, {})[state] = b
    single = {}
    paired = {}
    for codeword, meanings in by_word.items():
        values = set(meanings.values())
        if len(values) == 1:
            single[codeword] = values.pop()
        else:
            paired[codeword] = (meanings[2], meanings[3])
    return single, paired


def check_code(code):
    """Raise ValueError on the first rule that the tables break."""
    decode_map(code)
    trails = {state: set() for state in STATES}
    leads = {state: set() for state in STATES}
    for name, size in (("main", MAIN_BYTES), ("sub", SUB_BYTES)):
        for state in STATES:
            seen = set()
            for b in range(size):
                codeword, following = code[name][state][b]
                profile = run_profile(codeword)
                where = "%s state %d byte %d (%04x)" % (name, state, b, codeword)
                if profile is None:
                    raise ValueError(where + ": run length outside (2,10)")
                if state not in state_members(codeword):
                    raise ValueError(where + ": codeword not allowed in this state")
                if following not in next_states(profile[1]):
                    raise ValueError(where + ": next state %d does not fit %d trailing zeros"
                                     % (following, profile[1]))
                trails[following].add(profile[1])
                leads[state].add(profile[0])
                seen.add((codeword, following))
            if name == "sub":
                for b in range(size):
                    if tuple(code["sub"][state][b]) == tuple(code["main"][state][b]):
                        raise ValueError("state %d byte %d: substitute equals main" % (state, b))
    for state in STATES:
        for trail in trails[state]:
            for lead in leads[state]:
                if not MIN_RUN <= trail + lead <= MAX_RUN:
                    raise ValueError("state %d: %d trailing and %d leading zeros break (2,10)"
                                     % (state, trail, lead))


# ============================================================================
# Sync patterns
# ============================================================================

def _bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def sync_rule_error(pattern, variant):
    """Return why a 32-bit sync pattern breaks the rules, or None."""
    bits = _bits(pattern, SYNC_BITS)
    ones = [i for i, bit in enumerate(bits) if bit]
    if not ones:
        return "no ones"
    long_runs = 0
    for first, second in zip(ones, ones[1:]):
        zeros = second - first - 1
        if zeros == SYNC_LONG_RUN:
            long_runs += 1
        elif not MIN_RUN <= zeros <= MAX_RUN:
            return "run of %d zeros" % zeros
    if long_runs != 1:
        return "needs exactly one 14T run"
    if SYNC_BITS - 1 - ones[-1] > 1:
        return "must end with at most one zero (next state 1)"
    head = pattern >> (SYNC_BITS - CODE_BITS)
    members = members_by_lead(head, ones[0])
    wanted = {1, 2} if variant == 0 else {3, 4}
    if not wanted <= members:
        return "first 16 bits do not fit states %s" % sorted(wanted)
    return None


def _popcount(value):
    return bin(value).count("1")


def shifted_distance(patterns, shift, others=None):
    """Least distance between a pattern and a copy shifted by shift bits.

    The bits that the shift brings in from outside the pattern are data and
    can take any value, so they are not counted.
    """
    full = (1 << SYNC_BITS) - 1
    worst = SYNC_BITS
    for moved in patterns:
        if shift > 0:
            value = (moved << shift) & full
            mask = (full << shift) & full
        else:
            value = moved >> -shift
            mask = full >> -shift
        for fixed in (patterns if others is None else others):
            worst = min(worst, _popcount((value ^ fixed) & mask))
    return worst


NEAR_SHIFTS = (-3, -2, -1, 1, 2, 3)


def _fits(first, second):
    if _popcount(first ^ second) < SYNC_MIN_DIST:
        return False
    return all(shifted_distance([a], s, [b]) > MAX_TOLERANCE
               for a, b in ((first, second), (second, first)) for s in NEAR_SHIFTS)


def _first_clique(candidates, fits):
    """Depth-first search for 8 patterns of each variant that all fit."""
    count = len(candidates)
    neighbours = [sum(1 << j for j in range(count) if fits[i][j]) for i in range(count)]
    masks = [sum(1 << i for i in range(count) if candidates[i][1] == v) for v in (0, 1)]

    def search(allowed, chosen):
        needed = [8 - sum(1 for i in chosen if candidates[i][1] == v) for v in (0, 1)]
        if needed == [0, 0]:
            return chosen
        if any(_popcount(allowed & masks[v]) < needed[v] for v in (0, 1)):
            return None
        side = allowed & masks[0 if needed[0] else 1]
        while side:
            i = (side & -side).bit_length() - 1
            side &= side - 1
            found = search(allowed & neighbours[i], chosen + [i])
            if found:
                return found
            allowed &= ~(1 << i)
            if any(_popcount(allowed & masks[v]) < needed[v] for v in (0, 1)):
                return None
        return None

    return search((1 << count) - 1, [])


def build_sync(seed=SYNC_SEED):
    """Pick 8 heads of each variant, at least SYNC_MIN_DIST apart.

    No pattern may come within the largest tolerance of a copy of any
    pattern shifted by 1 to 3 bits, so a sync is never found one offset
    early or late. Among the sets found, prefer the largest distance to
    copies shifted by up to 8 bits, then the fewest pairs at the minimum.
    """
    candidates = []
    for head in range(1 << SYNC_HEAD_BITS):
        pattern = (head << SYNC_TAIL_BITS) | SYNC_TAIL
        for variant in (0, 1):
            if sync_rule_error(pattern, variant) is None and \
                    all(shifted_distance([pattern], s) > MAX_TOLERANCE for s in NEAR_SHIFTS):
                candidates.append((pattern, variant))
    fits = {(a, b): a != b and _fits(a, b) for a, _ in candidates for b, _ in candidates}

    rng = random.Random(seed)
    best = None
    for _ in range(SYNC_TRIES):
        rng.shuffle(candidates)
        matrix = [[fits[(a, b)] for b, _ in candidates] for a, _ in candidates]
        found = _first_clique(candidates, matrix)
        if found is None:
            continue
        chosen = {v: [candidates[i][0] for i in found if candidates[i][1] == v] for v in (0, 1)}
        patterns = [chosen[variant][k] for k in range(8) for variant in (0, 1)]
        far = min(shifted_distance(patterns, s) for s in range(-8, 9) if s)
        closest = sum(1 for i in range(16) for j in range(i) if _popcount(patterns[i] ^ patterns[j]) == SYNC_MIN_DIST)
        score = (far, -closest)
        if best is None or score > best[0]:
            best = (score, patterns)
    if best is None:
        raise SystemExit("sync patterns: no set at distance %d" % SYNC_MIN_DIST)
    return best[1]


def sync_tail_bits(patterns):
    """Length of the common tail, at most SYNC_TAIL_BITS."""
    bits = 0
    while bits < SYNC_TAIL_BITS:
        mask = (1 << (bits + 1)) - 1
        if len({pattern & mask for pattern in patterns}) != 1:
            break
        bits += 1
    return bits


def check_sync(patterns):
    """Raise ValueError if the patterns break a rule; return their figures."""
    if len(patterns) != 16:
        raise ValueError("16 sync patterns needed")
    tail_bits = sync_tail_bits(patterns)
    for index, pattern in enumerate(patterns):
        error = sync_rule_error(pattern, index & 1)
        if error:
            raise ValueError("sync pattern %d (%08x): %s" % (index, pattern, error))
    distance = min(_popcount(patterns[i] ^ patterns[j]) for i in range(16) for j in range(i))
    if distance < SYNC_MIN_DIST:
        raise ValueError("sync patterns only %d bits apart" % distance)
    near = min(shifted_distance(patterns, s) for s in NEAR_SHIFTS)
    return {"distance": distance, "shifted_distance": near, "tail_bits": tail_bits}


# ============================================================================
# Output files
# ============================================================================

def code_json(code, patterns):
    return {
        "generator": "model/tables.py",
        "main": {str(state): [list(entry) for entry in code["main"][state]] for state in STATES},
        "substitute": {str(state): [list(entry) for entry in code["sub"][state]] for state in STATES},
        "sync": patterns,
        "sync_tail_bits": sync_tail_bits(patterns),
    }


def _banner(name, text, mark):
    rule = mark + " " + "=" * 76
    return "%s\n%s %s   %s\n%s" % (rule, mark, name, text, rule)


def package_text(patterns):
    taps = wobble.FIR_TAPS
    coef = wobble.default_coefficients(taps)
    sine = wobble.sine_table()
    lines = [_banner("efmd_tables_pkg.sv", "Constant tables, generated by model/tables.py", "//"), ""]
    lines.append("package efmd_tables_pkg;")
    lines.append("")
    lines.append("  // Wobble channel")
    lines.append("  localparam int         FIR_TAPS   = %d;" % taps)
    lines.append("  localparam logic [3:0] DEFAULT_KP = 4'd%d;" % wobble.DEFAULT_KP)
    lines.append("  localparam logic [3:0] DEFAULT_KI = 4'd%d;" % wobble.DEFAULT_KI)
    lines.append("")
    lines.append("  // Sync patterns, index 2*k + variant, bit 31 first in time")
    lines.append("  localparam int SYNC_TAIL_BITS = %d;" % sync_tail_bits(patterns))
    lines.append("")
    lines.append("  localparam logic [15:0][31:0] SYNC_PATTERN = {")
    for index in range(15, -1, -1):
        comma = "," if index else " "
        lines.append("    32'h%08x%s  // %2d  SY%d %s" % (patterns[index], comma, index, index >> 1,
                                                       "states 3, 4" if index & 1 else "states 1, 2"))
    lines.append("  };")
    lines.append("")
    lines.append("  // Reset FIR coefficients c[0] .. c[11], two's complement")
    lines.append("  localparam logic [11:0][11:0] DEFAULT_COEF = {")
    values = ["12'h%03x" % (coef[k] & 0xFFF) for k in range(11, -1, -1)]
    lines.append("    " + ", ".join(values[:6]) + ",")
    lines.append("    " + ", ".join(values[6:]))
    lines.append("  };")
    lines.append("")
    lines.append("  // NCO sine, round(127*sin(2*pi*k/256)). SINE[k] is an unsigned slice,")
    lines.append("  // so it must be read through $signed().")
    lines.append("  localparam logic signed [255:0][7:0] SINE = {")
    values = ["8'h%02x" % (sine[k] & 0xFF) for k in range(255, -1, -1)]
    for row in range(16):
        comma = "," if row < 15 else ""
        lines.append("    " + ", ".join(values[16 * row:16 * row + 16]) + comma)
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def decoder_text(code):
    single, paired = decoder_cases(code)
    lines = [_banner("efm_decode_table.sv", "EFMPlus decode table, generated by model/tables.py", "//"), ""]
    lines += [
        "module efm_decode_table (",
        "  input  logic [15:0] codeword,",
        "  output logic [8:0]  single_entry,",
        "  output logic [16:0] paired_entry",
        ");",
        "",
        "  // Codewords with one meaning: {valid, data}",
        "  always_comb begin",
        "    case (codeword)",
    ]
    for codeword in sorted(single):
        lines.append("      16'h%04x: single_entry = 9'h1%02x;" % (codeword, single[codeword]))
    lines += [
        "      default:  single_entry = 9'h000;",
        "    endcase",
        "  end",
        "",
        "  // Codewords with a meaning for each next state: {valid, data before a",
        "  // state 3 word, data before a state 2 word}",
        "  always_comb begin",
        "    case (codeword)",
    ]
    for codeword in sorted(paired):
        after2, after3 = paired[codeword]
        lines.append("      16'h%04x: paired_entry = {1'b1, 8'h%02x, 8'h%02x};" % (codeword, after3, after2))
    lines += [
        "      default:  paired_entry = 17'h00000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def _write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Build the EFMPlus code, the sync patterns and the RTL tables.",
                                     epilog=TABLE_FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", metavar="FILE", help="read the code tables from FILE instead of building them")
    parser.add_argument("--json", default=JSON_PATH, help="code file to write (default model/efm_code.json)")
    parser.add_argument("--package", default=PKG_PATH, help="package to write (default rtl/efmd_tables_pkg.sv)")
    parser.add_argument("--decoder", default=DECODER_PATH, help="decoder to write (default rtl/efm_decode_table.sv)")
    parser.add_argument("--dump", metavar="FILE", help="also write the code in the table file format")
    args = parser.parse_args()

    patterns = None
    if args.table:
        code, patterns = read_table(args.table)
    else:
        code = build_code()
    if patterns is None:
        patterns = build_sync()
    try:
        check_code(code)
        figures = check_sync(patterns)
    except ValueError as error:
        raise SystemExit("tables: %s" % error)

    text = json.dumps(code_json(code, patterns), indent=1)
    text = re.sub(r"\[\s+(\d+),\s+(\d+)\s+\]", r"[\1, \2]", text)
    _write(args.json, text + "\n")
    _write(args.package, package_text(patterns))
    _write(args.decoder, decoder_text(code))
    if args.dump:
        _write(args.dump, table_text(code, patterns))
    single, paired = decoder_cases(code)
    print("tables: %d single and %d paired codewords, sync distance %d, shifted distance %d"
          % (len(single), len(paired), figures["distance"], figures["shifted_distance"]))


if __name__ == "__main__":
    main()
