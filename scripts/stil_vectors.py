#!/usr/bin/env python3
# ============================================================================
# stil_vectors.py   Scan patterns in STIL to per-cycle tester vectors
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

PERIOD_NS = 40
STROBE_NS = 20
RISE_NS = 24
FALL_NS = 34

# Bit order of the vector files, most significant first
CLOCKS = ["clk", "fe_clk", "hc_clk"]
INPUTS = (["rst_n", "hc_rst_n", "test_mode", "scan_en", "fe_lpp", "hc_valid"]
          + [f"hc_data[{bit}]" for bit in range(3, -1, -1)]
          + [f"fe_bits[{bit}]" for bit in range(7, -1, -1)]
          + [f"fe_wob[{bit}]" for bit in range(7, -1, -1)])
OUTPUTS = [f"ho_data[{bit}]" for bit in range(15, -1, -1)] + ["ho_valid", "ho_start", "ho_clk"]

STIMULUS_BITS = {name: 1 << (len(CLOCKS) + len(INPUTS) - 1 - index) for index, name in enumerate(CLOCKS + INPUTS)}
OUTPUT_BITS = {name: 1 << (len(OUTPUTS) - 1 - index) for index, name in enumerate(OUTPUTS)}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<ann>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};=!])
  | (?P<word>[^\s{};="'!]+)
""", re.S | re.X)
TIME = re.compile(r"^\s*(\d+(?:\.\d*)?)\s*(ns)?\s*$")
ANNOTATED_PATTERN = re.compile(r"^\s*pattern\s+(\d+)(?:\s+clock\s+(\S+))?\s*$")


class StilError(Exception):
    def __init__(self, text, token=None):
        super().__init__(text)
        self.position = token[2] if token else None


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"cannot read {text[position:position + 20]!r}", (None, None, position))
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            found.append((kind, match.group(), position))
        position = match.end()
    return found


class Statement:
    __slots__ = ("words", "block")

    def __init__(self, words, block):
        self.words = words
        self.block = block

    @property
    def keyword(self):
        return self.words[0][1] if self.words else None


def parse(found):
    # Statements end at a semicolon, a closed block or an annotation
    stack = [[]]
    words = []
    for token in found:
        kind, text, _ = token
        if kind == "punct" and text == ";":
            if not words:
                raise StilError("empty statement", token)
            stack[-1].append(Statement(words, None))
            words = []
        elif kind == "punct" and text == "{":
            if not words:
                raise StilError("block without a statement", token)
            statement = Statement(words, [])
            stack[-1].append(statement)
            stack.append(statement.block)
            words = []
        elif kind == "punct" and text == "}":
            if words:
                raise StilError("missing semicolon before }", token)
            if len(stack) == 1:
                raise StilError("} without a block", token)
            stack.pop()
        elif kind == "ann":
            stack[-1].append(Statement(words + [token], None))
            words = []
        else:
            words.append(token)
    if words or len(stack) != 1:
        raise StilError("file ends inside a statement or block", found[-1] if found else None)
    return stack[0]


def name(token):
    kind, text, _ = token
    if kind == "string":
        return text[1:-1]
    if kind == "word":
        return text
    raise StilError(f"expected a name, found {text!r}", token)


def expect(statement, count, block=False):
    if len(statement.words) != count or (statement.block is not None) != block:
        raise StilError(f"unexpected form of {statement.keyword}", statement.words[0])


def nanoseconds(token):
    match = TIME.match(name(token) if token[0] != "expr" else token[1][1:-1])
    if not match:
        raise StilError(f"time {token[1]} is not in ns", token)
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Declarations
# ----------------------------------------------------------------------------

class Model:
    def __init__(self):
        self.signals = {}
        self.scan_role = {}
        self.groups = {}
        self.chains = {}
        self.chain_of = {}
        self.table = None
        self.meaning = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = None

    def resolve(self, token):
        label = name(token)
        if label in self.groups:
            return self.groups[label]
        if label in self.signals:
            return [label]
        raise StilError(f"unknown signal or group {label}", token)

    def read(self, statements):
        if not statements or statements[0].keyword != "STIL" or len(statements[0].words) != 2:
            raise StilError("file does not begin with STIL 1.0", statements[0].words[0] if statements else None)
        if statements[0].words[1][1] != "1.0" or statements[0].block is not None:
            raise StilError("only STIL 1.0 without extensions is read", statements[0].words[1])
        readers = {"Header": self.read_header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
                   "ScanStructures": self.read_scan, "Timing": self.read_timing,
                   "PatternBurst": self.read_burst, "PatternExec": self.read_exec,
                   "Procedures": self.read_procedures, "MacroDefs": self.read_macros, "Pattern": self.read_pattern,
                   "Ann": lambda statement: None}
        for statement in statements[1:]:
            reader = readers.get(statement.keyword)
            if reader is None:
                raise StilError(f"unknown statement {statement.keyword}", statement.words[0])
            reader(statement)
        if self.table is None:
            raise StilError("no WaveformTable")
        if self.executed is None:
            raise StilError("no PatternExec")

    def read_header(self, statement):
        expect(statement, 1, block=True)
        for item in statement.block:
            if item.keyword not in ("Title", "Source", "Date", "History", "Ann"):
                raise StilError(f"unknown header entry {item.keyword}", item.words[0])

    def read_signals(self, statement):
        expect(statement, 1, block=True)
        for item in statement.block:
            if len(item.words) != 2:
                raise StilError("signal needs a name and a direction", item.words[0])
            label, direction = name(item.words[0]), item.words[1][1]
            if direction not in ("In", "Out"):
                raise StilError(f"direction {direction} of {label} is neither In nor Out", item.words[1])
            chip = "In" if label in CLOCKS + INPUTS else "Out" if label in OUTPUTS else None
            if chip is None:
                raise StilError(f"unknown signal {label}", item.words[0])
            if chip != direction:
                raise StilError(f"{label} is {chip} on the chip, not {direction}", item.words[1])
            if label in self.signals:
                raise StilError(f"signal {label} declared twice", item.words[0])
            self.signals[label] = direction
            for attribute in item.block or []:
                role = attribute.keyword
                if len(attribute.words) != 1 or role not in ("ScanIn", "ScanOut") \
                        or role != ("ScanIn" if direction == "In" else "ScanOut"):
                    raise StilError(f"unknown signal attribute {role} of {label}", attribute.words[0])
                self.scan_role[label] = role
        missing = [label for label in CLOCKS + INPUTS + OUTPUTS if label not in self.signals]
        if missing:
            raise StilError(f"chip signals not declared: {' '.join(missing)}", statement.words[0])

    def read_groups(self, statement):
        expect(statement, 1, block=True)
        for item in statement.block:
            if len(item.words) != 3 or item.words[1][1] != "=" or item.words[2][0] != "expr" or item.block:
                raise StilError("signal group must read NAME = 'A + B ...';", item.words[0])
            label = name(item.words[0])
            members = []
            for part in item.words[2][1][1:-1].split("+"):
                member = part.strip().strip('"')
                if member not in self.signals:
                    raise StilError(f"unknown signal {member} in group {label}", item.words[2])
                members.append(member)
            if label in self.groups or label in self.signals:
                raise StilError(f"group name {label} used twice", item.words[0])
            self.groups[label] = members

    def read_scan(self, statement):
        expect(statement, 1, block=True)
        for item in statement.block:
            if item.keyword != "ScanChain" or len(item.words) != 2 or item.block is None:
                raise StilError(f"unknown scan structure {item.keyword}", item.words[0])
            label = name(item.words[1])
            chain = {}
            for entry in item.block:
                key = entry.keyword
                if key == "ScanLength" and len(entry.words) == 2 and entry.words[1][1].isdigit():
                    chain["length"] = int(entry.words[1][1])
                elif key in ("ScanIn", "ScanOut") and len(entry.words) == 2:
                    chain[key] = name(entry.words[1])
                elif key == "ScanCells":
                    chain["cells"] = sum(1 for word in entry.words[1:] if word[1] != "!")
                else:
                    raise StilError(f"unknown scan chain entry {key}", entry.words[0])
            if set(chain) - {"cells"} != {"length", "ScanIn", "ScanOut"}:
                raise StilError(f"chain {label} lacks ScanLength, ScanIn or ScanOut", item.words[0])
            if "cells" in chain and chain["cells"] != chain["length"]:
                raise StilError(f"chain {label} lists {chain['cells']} cells for ScanLength {chain['length']}",
                                item.words[0])
            for key in ("ScanIn", "ScanOut"):
                if self.scan_role.get(chain[key]) != key:
                    raise StilError(f"{key} {chain[key]} of chain {label} is no {key} signal", item.words[0])
                if chain[key] in self.chain_of:
                    raise StilError(f"{chain[key]} serves two chains", item.words[0])
                self.chain_of[chain[key]] = label
            self.chains[label] = chain
        if not self.chains:
            raise StilError("no scan chains", statement.words[0])

    def read_timing(self, statement):
        if len(statement.words) > 2 or statement.block is None:
            raise StilError("unexpected form of Timing", statement.words[0])
        for item in statement.block:
            if item.keyword != "WaveformTable" or len(item.words) != 2 or item.block is None:
                raise StilError(f"unknown timing entry {item.keyword}", item.words[0])
            if self.table is not None:
                raise StilError("more than one WaveformTable", item.words[0])
            self.table = name(item.words[1])
            period = None
            waveforms = None
            for entry in item.block:
                if entry.keyword == "Period" and len(entry.words) == 2 and entry.block is None:
                    period = nanoseconds(entry.words[1])
                elif entry.keyword == "Waveforms" and len(entry.words) == 1 and entry.block is not None:
                    waveforms = entry.block
                else:
                    raise StilError(f"unknown waveform table entry {entry.keyword}", entry.words[0])
            if period != PERIOD_NS:
                raise StilError(f"period {period} ns, the bench runs {PERIOD_NS} ns", item.words[0])
            if waveforms is None:
                raise StilError("WaveformTable without Waveforms", item.words[0])
            for entry in waveforms:
                self.read_waveforms(entry)

    def read_waveforms(self, entry):
        if len(entry.words) != 1 or entry.block is None:
            raise StilError("waveform entry must read SIGNALS { WFCS { events } }", entry.words[0])
        for signal in self.resolve(entry.words[0]):
            self.meaning.setdefault(signal, {})
        for shape in entry.block:
            if len(shape.words) != 1 or shape.block is None:
                raise StilError("waveform must read WFCS { events }", shape.words[0])
            characters = shape.words[0][1]
            events = {character: [] for character in characters}
            for event in shape.block:
                if len(event.words) != 2 or event.words[0][0] != "expr" or event.block is not None:
                    raise StilError("event must read 'TIME' EVENT;", event.words[0])
                time = nanoseconds(event.words[0])
                kinds = event.words[1][1].split("/")
                if len(kinds) not in (1, len(characters)):
                    raise StilError(f"{len(kinds)} events for {len(characters)} waveform characters", event.words[1])
                for index, character in enumerate(characters):
                    events[character].append((time, kinds[index if len(kinds) > 1 else 0]))
            for signal in self.resolve(entry.words[0]):
                for character, wave in events.items():
                    if character in self.meaning[signal]:
                        raise StilError(f"waveform {character} of {signal} defined twice", shape.words[0])
                    self.meaning[signal][character] = classify(signal, wave, shape.words[0])

    def read_burst(self, statement):
        expect(statement, 2, block=True)
        lists = [item for item in statement.block if item.keyword == "PatList"]
        if len(lists) != 1 or len(statement.block) != 1 or lists[0].block is None:
            raise StilError("PatternBurst must hold one PatList", statement.words[0])
        self.bursts[name(statement.words[1])] = [name(item.words[0]) for item in lists[0].block
                                                 if len(item.words) == 1 and item.block is None]
        if len(self.bursts[name(statement.words[1])]) != len(lists[0].block):
            raise StilError("unexpected PatList entry", statement.words[0])

    def read_exec(self, statement):
        if len(statement.words) > 2 or statement.block is None or len(statement.block) != 1 \
                or statement.block[0].keyword != "PatternBurst" or len(statement.block[0].words) != 2:
            raise StilError("PatternExec must name one PatternBurst", statement.words[0])
        self.executed = name(statement.block[0].words[1])

    def read_procedures(self, statement):
        expect(statement, 1, block=True)
        for item in statement.block:
            expect(item, 1, block=True)
            self.procedures[name(item.words[0])] = item.block

    def read_macros(self, statement):
        expect(statement, 1, block=True)
        for item in statement.block:
            expect(item, 1, block=True)
            self.macros[name(item.words[0])] = item.block

    def read_pattern(self, statement):
        expect(statement, 2, block=True)
        self.patterns[name(statement.words[1])] = statement.block


def classify(signal, wave, token):
    # Waveforms the bench can apply: levels at 0 ns, the clock pulse of the
    # protocol and a strobe window opening at 20 ns
    if signal in CLOCKS:
        if wave == [(0, "D")]:
            return ("clock", 0)
        if wave == [(0, "D"), (RISE_NS, "U"), (FALL_NS, "D")]:
            return ("clock", 1)
    elif signal in INPUTS:
        if wave in ([(0, "D")], [(0, "U")]):
            return ("input", int(wave[0][1] == "U"))
    else:
        strobes = [event for event in wave if event != (0, "X")]
        if not strobes or strobes == [(STROBE_NS, "X")]:
            return ("output", None)
        if strobes in ([(STROBE_NS, "L")], [(STROBE_NS, "H")]):
            return ("output", int(strobes[0][1] == "H"))
    raise StilError(f"waveform {wave} of {signal} is not one the bench applies", token)


# ----------------------------------------------------------------------------
# Expansion
# ----------------------------------------------------------------------------

def data(words):
    text = []
    index = 0
    while index < len(words):
        kind, word, _ = words[index]
        if kind != "word":
            raise StilError(f"unexpected {word} in vector data", words[index])
        if word.startswith("\\r"):
            count = word[2:]
            if not count.isdigit() or index + 1 >= len(words) or words[index + 1][0] != "word":
                raise StilError(f"repeat {word} must read \\rN WFCS", words[index])
            text.append(words[index + 1][1] * int(count))
            index += 2
            continue
        if "\\" in word:
            raise StilError(f"unknown escape in {word}", words[index])
        text.append(word)
        index += 1
    return "".join(text)


class Expander:
    def __init__(self, model, keep):
        self.model = model
        self.keep = keep
        self.shifts = max(chain["length"] for chain in model.chains.values())
        self.stimulus = 0
        self.expected = 0
        self.mask = 0
        self.unset = set(model.signals)
        self.vectors = ([], [], [], [])
        self.captures = 0
        self.pattern = -1
        self.announced = None
        self.segments = []
        self.done = False
        self.effects = {}
        for signal, table in model.meaning.items():
            for character, (kind, value) in table.items():
                self.effects[(signal, character)] = (kind, STIMULUS_BITS.get(signal) or OUTPUT_BITS[signal], value)

    def assign(self, signal, character, token):
        effect = self.effects.get((signal, character))
        if effect is None:
            raise StilError(f"no waveform {character!r} for {signal}", token)
        kind, bit, value = effect
        if kind == "output":
            if value is None:
                self.mask &= ~bit
                self.expected &= ~bit
            else:
                self.mask |= bit
                self.expected = self.expected | bit if value else self.expected & ~bit
        else:
            self.stimulus = self.stimulus | bit if value else self.stimulus & ~bit
        self.unset.discard(signal)

    def vector(self, statement, parameters, token):
        for item in statement.block:
            if len(item.words) < 3 or item.words[1][1] != "=" or item.block is not None:
                raise StilError("vector entry must read SIGNALS = WFCS;", item.words[0])
            signals = self.model.resolve(item.words[0])
            text = data(item.words[2:])
            if len(text) != len(signals):
                raise StilError(f"{len(text)} characters for {len(signals)} signals of {name(item.words[0])}",
                                item.words[2])
            for signal, character in zip(signals, text):
                if character == "#":
                    character = parameters.take(signal, item.words[2])
                self.assign(signal, character, item.words[2])
        if self.unset:
            raise StilError(f"vector leaves {' '.join(sorted(self.unset))} without a value", token)
        stimulus, expected, mask, pattern = self.vectors
        stimulus.append(self.stimulus)
        expected.append(self.expected)
        mask.append(self.mask)
        pattern.append(self.pattern)

    def body(self, statements, parameters, segment):
        for statement in statements:
            keyword = statement.keyword
            if keyword == "W":
                expect(statement, 2)
                if name(statement.words[1]) != self.model.table:
                    raise StilError(f"unknown WaveformTable {name(statement.words[1])}", statement.words[1])
            elif keyword == "V" and len(statement.words) == 1 and statement.block is not None:
                self.vector(statement, parameters, statement.words[0])
            elif keyword == "Loop" and len(statement.words) == 2 and statement.block is not None:
                count = statement.words[1][1]
                if not count.isdigit():
                    raise StilError(f"loop count {count}", statement.words[1])
                for _ in range(int(count)):
                    self.body(statement.block, parameters, segment)
            elif keyword == "Shift" and len(statement.words) == 1 and statement.block is not None:
                if segment is None or "shift_first" in segment:
                    raise StilError("Shift outside a procedure, or twice in one", statement.words[0])
                segment["shift_first"] = len(self.vectors[0])
                count = 0
                while parameters.pending():
                    self.body(statement.block, parameters, segment)
                    count += 1
                if count != self.shifts:
                    raise StilError(f"{count} shifts, the longest chain needs {self.shifts}", statement.words[0])
            elif keyword == "Ann" and len(statement.words) == 2 and statement.words[1][0] == "ann":
                pass
            else:
                raise StilError(f"unknown statement {keyword} in a procedure or macro", statement.words[0])

    def call(self, statement, macro):
        if len(statement.words) != 2:
            raise StilError(f"unexpected form of {statement.keyword}", statement.words[0])
        label = name(statement.words[1])
        table = self.model.macros if macro else self.model.procedures
        if label not in table:
            raise StilError(f"unknown {'macro' if macro else 'procedure'} {label}", statement.words[1])
        body = table[label]
        scan = any(item.keyword == "Shift" for item in body)
        parameters = Parameters(self, statement.block or [], scan, label)
        first = len(self.vectors[0])
        if macro:
            self.body(body, parameters, None)
            parameters.finish()
            return
        segment = {"procedure": label, "first": first}
        if scan:
            segment["kind"] = "unload"
            self.pattern = self.captures - 1
        else:
            segment["kind"] = "capture"
            self.pattern = self.captures
        segment["pattern"] = self.pattern
        self.body(body, parameters, segment)
        parameters.finish()
        segment["count"] = len(self.vectors[0]) - first
        self.segments.append(segment)
        if not scan:
            self.check_capture(segment, statement)
            self.captures += 1
            self.pattern = self.captures - 1
        elif self.keep is not None and self.captures >= self.keep:
            self.done = True

    def check_capture(self, segment, statement):
        # Exactly one capture clock per pattern
        pulses = [CLOCKS[index] for cycle in range(segment["first"], segment["first"] + segment["count"])
                  for index in range(len(CLOCKS))
                  if self.vectors[0][cycle] & STIMULUS_BITS[CLOCKS[index]]]
        if len(pulses) != 1:
            raise StilError(f"pattern {self.captures} pulses {len(pulses)} clocks in its capture", statement.words[0])
        if self.announced and self.announced[1] and self.announced[1] != pulses[0]:
            raise StilError(f"pattern {self.captures} is announced with {self.announced[1]} but pulses {pulses[0]}",
                            statement.words[0])
        segment["clock"] = pulses[0]
        segment["strobe"] = next(cycle for cycle in range(segment["first"], segment["first"] + segment["count"])
                                 if self.vectors[0][cycle] & STIMULUS_BITS[pulses[0]])

    def run(self, statements):
        for statement in statements:
            if self.done:
                return
            keyword = statement.keyword
            if keyword == "W":
                expect(statement, 2)
                if name(statement.words[1]) != self.model.table:
                    raise StilError(f"unknown WaveformTable {name(statement.words[1])}", statement.words[1])
            elif keyword == "Ann" and len(statement.words) == 2 and statement.words[1][0] == "ann":
                match = ANNOTATED_PATTERN.match(statement.words[1][1][2:-2])
                if match:
                    if int(match.group(1)) != self.captures:
                        raise StilError(f"pattern {match.group(1)} announced where pattern {self.captures} follows",
                                        statement.words[1])
                    self.announced = (int(match.group(1)), match.group(2))
            elif keyword in ("Call", "Macro"):
                self.call(statement, keyword == "Macro")
            elif keyword == "Loop" and len(statement.words) == 2 and statement.block is not None:
                count = statement.words[1][1]
                if not count.isdigit():
                    raise StilError(f"loop count {count}", statement.words[1])
                for _ in range(int(count)):
                    self.run(statement.block)
            else:
                raise StilError(f"unknown statement {keyword} in the pattern", statement.words[0])


class Parameters:
    # Data of one call. Scan-in data is padded with 0 at the start of the
    # shifts, scan-out data with X at the end, so a chain of length L loads
    # at shifts S-L..S-1 and is compared at shifts 0..L-1.
    def __init__(self, expander, statements, scan, label):
        self.label = label
        self.queues = {}
        self.used = {}
        model = expander.model
        for item in statements:
            if len(item.words) < 3 or item.words[1][1] != "=" or item.block is not None:
                raise StilError("call data must read SIGNALS = DATA;", item.words[0])
            signals = model.resolve(item.words[0])
            text = data(item.words[2:])
            if scan and len(signals) == 1 and signals[0] in model.chain_of:
                signal = signals[0]
                length = model.chains[model.chain_of[signal]]["length"]
                if len(text) != length:
                    raise StilError(f"{len(text)} characters of scan data for {signal}, its chain holds {length}",
                                    item.words[2])
                padding = expander.shifts - length
                text = "0" * padding + text if model.scan_role[signal] == "ScanIn" else text + "X" * padding
                self.add(signal, text, item.words[0])
            else:
                if len(text) % len(signals):
                    raise StilError(f"{len(text)} characters for {len(signals)} signals", item.words[2])
                for index, signal in enumerate(signals):
                    self.add(signal, text[index::len(signals)], item.words[0])
        if scan and expander.captures == 0:
            # The first load has nothing to unload
            for signal, role in model.scan_role.items():
                if role == "ScanOut" and signal not in self.queues:
                    self.queues[signal] = "X" * expander.shifts
                    self.used[signal] = 0
        self.scan_signals = [signal for signal in model.scan_role if signal in self.queues] if scan else []

    def add(self, signal, text, token):
        if signal in self.queues:
            raise StilError(f"data for {signal} given twice", token)
        self.queues[signal] = text
        self.used[signal] = 0

    def take(self, signal, token):
        if signal not in self.queues:
            raise StilError(f"no data for {signal} in the call of {self.label}", token)
        index = self.used[signal]
        if index >= len(self.queues[signal]):
            raise StilError(f"data for {signal} in the call of {self.label} ran out", token)
        self.used[signal] = index + 1
        return self.queues[signal][index]

    def pending(self):
        return any(self.used[signal] < len(self.queues[signal]) for signal in self.scan_signals)

    def finish(self):
        for signal, text in self.queues.items():
            if self.used[signal] != len(text):
                raise StilError(f"{len(text) - self.used[signal]} characters of data for {signal} "
                                f"left over in the call of {self.label}")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def flip_bit(expander, spec):
    try:
        pattern_text, signal, strobe = spec.split(",")
        pattern = int(pattern_text)
    except ValueError:
        raise StilError(f"flip {spec!r} must read PATTERN,SIGNAL,STROBE")
    if signal not in OUTPUT_BITS:
        raise StilError(f"flip names {signal}, which is no output")
    bit = OUTPUT_BITS[signal]
    stimulus, expected, mask, _ = expander.vectors
    kind = "capture" if strobe == "capture" else "unload"
    segment = next((item for item in expander.segments if item["kind"] == kind and item["pattern"] == pattern), None)
    if segment is None:
        raise StilError(f"no {kind} of pattern {pattern} to flip a bit in")
    if kind == "capture":
        cycle = segment["strobe"]
    elif strobe == "first":
        cycle = next((segment["shift_first"] + shift for shift in range(expander.shifts)
                      if mask[segment["shift_first"] + shift] & bit), None)
        if cycle is None:
            raise StilError(f"{signal} is never compared in the unload of pattern {pattern}")
    elif strobe.isdigit() and int(strobe) < expander.shifts:
        cycle = segment["shift_first"] + int(strobe)
    else:
        raise StilError(f"strobe {strobe!r} is neither capture, first nor a shift number")
    if not mask[cycle] & bit:
        raise StilError(f"{signal} is not compared in cycle {cycle}, so flipping it changes nothing")
    expected[cycle] ^= bit
    return {"pattern": pattern, "signal": signal, "cycle": cycle,
            "shift": cycle - segment["shift_first"] if kind == "unload" else None,
            "expected": int(bool(expected[cycle] & bit)), "original": int(not expected[cycle] & bit)}


def select(expander, chosen):
    # A subset of the patterns in their own order. Each pattern is loaded
    # with its own scan-in data, and its response is strobed during the load
    # of the next chosen one, so the loads and unloads are spliced from the
    # load_unload calls of the full set. The procedure's inputs other than
    # the scan inputs are the same in every such call.
    stimulus, expected, mask, pattern = expander.vectors
    unloads = {segment["pattern"]: segment for segment in expander.segments if segment["kind"] == "unload"}
    captures = {segment["pattern"]: segment for segment in expander.segments if segment["kind"] == "capture"}
    missing = [index for index in chosen if index not in captures]
    if missing:
        raise StilError(f"no pattern {missing[0]} among the {expander.captures} patterns")
    if len(set(chosen)) != len(chosen):
        raise StilError("a pattern is chosen twice")
    setup = expander.segments[0]["first"]
    vectors = tuple(column[:setup] for column in expander.vectors)
    segments = []

    def splice(load, unload, label):
        first = len(vectors[0])
        for offset in range(load["count"]):
            vectors[0].append(stimulus[load["first"] + offset])
            vectors[1].append(expected[unload["first"] + offset])
            vectors[2].append(mask[unload["first"] + offset])
            vectors[3].append(label)
        segments.append({"procedure": load["procedure"], "first": first, "kind": "unload", "pattern": label,
                         "shift_first": first + load["shift_first"] - load["first"], "count": load["count"]})

    previous = -1
    for index in chosen:
        splice(unloads[index - 1], unloads[previous], previous)
        capture = captures[index]
        first = len(vectors[0])
        for column, source in zip(vectors, expander.vectors):
            column.extend(source[capture["first"]:capture["first"] + capture["count"]])
        segments.append({**capture, "first": first, "strobe": first + capture["strobe"] - capture["first"]})
        previous = index
    splice(unloads[previous], unloads[previous], previous)
    expander.vectors = vectors
    expander.segments = segments
    expander.captures = len(chosen)


def first_of_each_clock(expander, count):
    chosen = []
    for clock in CLOCKS:
        indices = [segment["pattern"] for segment in expander.segments
                   if segment["kind"] == "capture" and segment["clock"] == clock]
        if len(indices) < count:
            raise StilError(f"{len(indices)} patterns pulse {clock}, {count} wanted")
        chosen += indices[:count]
    return sorted(chosen)


def write_hex(path, values, digits, source):
    mask = (1 << (4 * digits)) - 1
    lines = [f"// generated by scripts/stil_vectors.py from {source}"]
    lines += [format(value & mask, f"0{digits}x") for value in values]
    path.write_text("\n".join(lines) + "\n")


def dump(path, expander):
    # Readable listing: cycle, pattern, clocks, inputs, outputs (H/L/X)
    lines = ["# generated by scripts/stil_vectors.py",
             f"# cycle pattern {'/'.join(CLOCKS)} {' '.join(INPUTS)} / {' '.join(OUTPUTS)}"]
    for cycle, (stimulus, expected, mask, pattern) in enumerate(zip(*expander.vectors)):
        clocks = "".join("P" if stimulus & STIMULUS_BITS[label] else "0" for label in CLOCKS)
        inputs = "".join("1" if stimulus & STIMULUS_BITS[label] else "0" for label in INPUTS)
        outputs = "".join("X" if not mask & OUTPUT_BITS[label] else "H" if expected & OUTPUT_BITS[label] else "L"
                          for label in OUTPUTS)
        lines.append(f"{cycle:6d} {pattern:4d} {clocks} {inputs} {outputs}")
    path.write_text("\n".join(lines) + "\n")


def convert(path, keep=None):
    text = path.read_text()
    try:
        model = Model()
        model.read(parse(tokens(text)))
        burst = model.bursts.get(model.executed)
        if burst is None:
            raise StilError(f"PatternExec names unknown burst {model.executed}")
        expander = Expander(model, keep)
        for label in burst:
            if label not in model.patterns:
                raise StilError(f"burst names unknown pattern {label}")
            expander.run(model.patterns[label])
    except StilError as error:
        if error.position is not None:
            line = text.count("\n", 0, error.position) + 1
            raise StilError(f"{path}:{line}: {error}") from None
        raise StilError(f"{path}: {error}") from None
    if not expander.segments or expander.segments[-1]["kind"] != "unload":
        raise StilError(f"{path}: no unload after the last pattern")
    setup = expander.segments[0]["first"]
    expected = setup + expander.captures * (expander.shifts + 3) + expander.shifts + 1
    if expander.captures == 0 or len(expander.vectors[0]) != expected:
        raise StilError(f"{path}: {expander.captures} patterns in {len(expander.vectors[0])} cycles, "
                        f"the protocol gives {expected}")
    return model, expander


def main():
    parser = argparse.ArgumentParser(description="Expand scan patterns in STIL into per-cycle vectors.")
    parser.add_argument("stil")
    parser.add_argument("--work", required=True, help="folder for the vector files")
    parser.add_argument("--patterns", type=int, help="keep the first N patterns and the unload of the last")
    parser.add_argument("--flip", help="PATTERN,SIGNAL,STROBE: flip one expected bit (STROBE a shift number, "
                                       "first or capture)")
    parser.add_argument("--per-clock", type=int, help="keep the first N patterns of each capture clock")
    parser.add_argument("--select", help="keep the listed patterns (comma-separated indices, in that order)")
    parser.add_argument("--dump", help="readable listing of every cycle")
    args = parser.parse_args()

    source = pathlib.Path(args.stil)
    if not source.is_file():
        print(f"FAIL  stil_vectors: no file {source}")
        sys.exit(1)
    if sum(option is not None for option in (args.patterns, args.per_clock, args.select)) > 1:
        print("FAIL  stil_vectors: --patterns, --per-clock and --select exclude each other")
        sys.exit(1)
    try:
        model, expander = convert(source, args.patterns)
        chosen = None
        if args.per_clock is not None:
            if args.per_clock < 1:
                raise StilError("--per-clock must be 1 or more")
            chosen = first_of_each_clock(expander, args.per_clock)
        elif args.select is not None:
            try:
                chosen = [int(index) for index in args.select.split(",")]
            except ValueError:
                raise StilError(f"--select {args.select!r} is not a list of pattern indices")
        if chosen is not None:
            select(expander, chosen)
        flipped = flip_bit(expander, args.flip) if args.flip else None
    except StilError as error:
        print(f"FAIL  stil_vectors: {error}")
        sys.exit(1)

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus, expected, mask, pattern = expander.vectors
    write_hex(work / "stimulus.hex", stimulus, 8, source)
    write_hex(work / "expected.hex", expected, 5, source)
    write_hex(work / "mask.hex", mask, 5, source)
    write_hex(work / "pattern.hex", pattern, 8, source)
    if args.dump:
        dump(pathlib.Path(args.dump), expander)
    compares = 0
    for segment in expander.segments:
        segment["compares"] = sum(bin(mask[cycle]).count("1")
                                  for cycle in range(segment["first"], segment["first"] + segment["count"]))
        compares += segment["compares"]
    summary = {"generator": "scripts/stil_vectors.py", "stil": str(source), "patterns": expander.captures,
               "cycles": len(stimulus), "shifts": expander.shifts, "compares": compares,
               "chains": {label: chain["length"] for label, chain in model.chains.items()},
               "clocks": CLOCKS, "inputs": INPUTS, "outputs": OUTPUTS, "flipped": flipped,
               "selected": chosen, "segments": expander.segments}
    (work / "vectors.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"stil_vectors: {expander.captures} patterns, {len(stimulus)} cycles, {compares} compared bits"
          + (f", flipped {flipped['signal']} in cycle {flipped['cycle']}" if flipped else ""))


if __name__ == "__main__":
    main()
