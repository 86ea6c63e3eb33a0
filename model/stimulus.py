#!/usr/bin/env python3
# ============================================================================
# stimulus.py   Testbench stimulus and expected outputs from the model
# ============================================================================

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import commands  # noqa: E402
import core      # noqa: E402
import efm       # noqa: E402
import framebuf  # noqa: E402
import gf256     # noqa: E402
import wobble    # noqa: E402

REPO  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")

SEED          = 0xEFD0
FRAME_WORDS   = 186
SECTOR_WORDS  = 26 * FRAME_WORDS
BLOCK_SECTORS = 16
FIRST_SECTOR  = 0x030000
SECTOR_INFO   = 0x01
LEAD_FRAMES   = 2
END_MARGIN    = 2000
CMD_SPACING   = 32
WOBBLE_AMPL   = 100

# Samples of one address word: 52 ADIP units of 93 wobbles of 4 samples,
# or 52 pre-pit frames of 8 wobbles of 186 channel bits (8 bits a sample)
ADIP_SAMPLES    = 52 * 93 * 4
MINUS_R_SAMPLES = 52 * 8 * 186 // 8

# Model timings that every case must give the same packets for
TIMINGS = {
    "nominal": core.Timing(),
    "fast":    core.Timing(cmd_latency=8, row_words=85),
    "slow":    core.Timing(cmd_latency=30, row_words=130),
}

STATUS_MASK = [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0x0000, 0x0000, 0x0000, 0xFFFF]

CTRL_RUN   = 0x001
CTRL_PAUSE = 0x009

# Two bits inside the 13 zeros of the sync tail, 4 apart from each other
# and from the run's ends
BREAK_BITS = (9, 5)


class CaseError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise CaseError(text)


# ============================================================================
# Channel stream
# ============================================================================

class Stream:
    """Channel bytes (one fe word each) with the generator's own record."""

    def __init__(self, code, seed, random_sectors=False):
        self.code = code
        self.random_sectors = random_sectors
        self.rng = random.Random(seed)
        self.encoder = efm.Encoder(code)
        self.bits = bytearray()
        self.sectors = {}
        self.next_number = FIRST_SECTOR

    def sector_rows(self, number):
        rows = []
        for sector_row in range(13):
            data = [self.rng.randrange(256) for _ in range(gf256.PI_DATA)]
            if sector_row == 0:
                id_bytes = [SECTOR_INFO, (number >> 16) & 0xFF, (number >> 8) & 0xFF, number & 0xFF]
                data[0:6] = id_bytes + gf256.ied(id_bytes)
            rows.append(gf256.pi_row(data))
        return rows

    def _frames(self, rows, frames):
        for frame in frames:
            row = rows[frame // 2]
            first = (frame % 2) * 91
            self.bits += self.encoder.frame(frame, row[first:first + 91])

    def lead_in(self, number, frames=LEAD_FRAMES):
        """Last frames of the sector before number (never complete)."""
        self._frames(self.sector_rows(number - 1), range(26 - frames, 26))
        self.next_number = number

    def sector(self, number, bad_ied=False):
        """Append a sector; bad_ied flips bit 0 of ID byte 3 after the parity."""
        rows = self.sector_rows(number)
        if bad_ied:
            rows[0][3] ^= 0x01
        start = len(self.bits)
        self._frames(rows, range(26))
        self.sectors[number] = {"start": start, "rows": rows}
        self.next_number = number + 1
        return start

    def random_sector(self, number):
        """Random channel bits between valid syncs, valid Data ID in frame 0."""
        start = len(self.bits)
        for frame in range(26):
            variant = self.rng.randrange(2)
            code_number = efm.SYNC_SEQUENCE[frame]
            self.bits += self.code.sync[2 * code_number + variant].to_bytes(4, "big")
            payload = bytearray(self.rng.getrandbits(8) for _ in range(2 * 91))
            if frame == 0:
                id_bytes = [SECTOR_INFO, (number >> 16) & 0xFF, (number >> 8) & 0xFF, number & 0xFF]
                self.encoder.state = 1
                head = bytearray()
                for byte in id_bytes + gf256.ied(id_bytes) + [self.rng.randrange(256) for _ in range(2)]:
                    head += self.encoder.codeword(byte).to_bytes(2, "big")
                payload[0:len(head)] = head
            self.bits += payload
        self.sectors[number] = {"start": start, "rows": None}
        self.next_number = number + 1
        return start

    def extend_to(self, words):
        """Append sectors that follow the last one until words are there."""
        number = self.next_number
        while len(self.bits) < words:
            if self.random_sectors:
                self.random_sector(number)
            else:
                self.sector(number)
            number += 1

    def sector_start(self, number):
        return self.sectors[number]["start"]

    # ------------------------------------------------------------ corruption
    def _codeword_offset(self, number, sector_row, byte):
        frame = 2 * sector_row + byte // 91
        return self.sectors[number]["start"] + frame * FRAME_WORDS + 4 + 2 * (byte % 91)

    def erase(self, number, sector_row, positions):
        """Replace codewords by invalid words of the same b15/b3 class."""
        for byte in positions:
            offset = self._codeword_offset(number, sector_row, byte)
            original = int.from_bytes(self.bits[offset:offset + 2], "big")
            while True:
                word = self.rng.getrandbits(16)
                if not self.code.valid(word) and (word ^ original) & 0x8008 == 0:
                    break
            self.bits[offset:offset + 2] = word.to_bytes(2, "big")

    def flip_sync(self, number, frame, bit):
        """Flip bit 'bit' (31 = first in time) of a frame's sync code."""
        offset = self.sectors[number]["start"] + frame * FRAME_WORDS + (3 - bit // 8)
        self.bits[offset] ^= 1 << (bit % 8)

    def break_sync(self, number, frame):
        """Put two ones into the 14T run: the code is then 2 bits off every pattern."""
        for bit in BREAK_BITS:
            self.flip_sync(number, frame, bit)


def fe_words(bits, wob, lpp):
    return [((pit & 1) << 16) | ((sample & 0xFF) << 8) | channel_bits
            for channel_bits, sample, pit in zip(bits, wob, lpp)]


# ============================================================================
# Case container
# ============================================================================

class Case:
    def __init__(self, name, stream, wobble_source):
        self.name = name
        self.stream = stream
        self.wobble_source = wobble_source
        self.commands = []
        self.masks = []
        self.length = 0
        self.closing = False
        self.fe = None
        self.run_commands = None
        self.status_masks = None
        self.blocks = []
        self.not_written = {}
        self.erased = {}
        self.pi_error = {}
        self.ied_error = {}
        self.address_first = None
        self.word_samples = ADIP_SAMPLES
        self.sync_misses = 0
        self.notes = []

    def command(self, index, nibbles, mask=None):
        if self.commands:
            require(index - self.commands[-1][0] >= CMD_SPACING, "%s: commands closer than %d words"
                    % (self.name, CMD_SPACING))
        self.commands.append((index, nibbles))
        if commands.decode(nibbles)[0] == "status":
            self.masks.append(mask or STATUS_MASK)

    def finish(self, words, closing=False):
        """Planned length, optionally with a STATUS command near the end."""
        self.length = words
        self.closing = closing

    def materialize(self, extra):
        """Build the fe words for the planned length plus extra words."""
        words = self.length + extra
        self.stream.extend_to(words)
        wob, lpp = self.wobble_source(words)
        self.fe = fe_words(self.stream.bits[:words], wob, lpp)
        self.run_commands = list(self.commands)
        self.status_masks = list(self.masks)
        if self.closing:
            self.run_commands.append((words - END_MARGIN, commands.status()))
            self.status_masks.append(STATUS_MASK)


# ============================================================================
# Cases
# ============================================================================

def block_end(stream, first_number):
    """fe word at which the block starting at first_number is complete."""
    return stream.sector_start(first_number + BLOCK_SECTORS - 1) + SECTOR_WORDS


def drain_words():
    return framebuf.BLOCK_ROWS * TIMINGS["slow"].host.row_words + END_MARGIN


def plus_r_source(first_sector, lead_words=LEAD_FRAMES * FRAME_WORDS):
    """ADIP words whose first one starts with the first whole sector."""
    def source(length):
        return wobble.synth_plus_r(length, first_sector >> 2, aux=0x00, amplitude=WOBBLE_AMPL,
                                   phase=-2.0 * math.pi * lead_words / wobble.PLUS_R_SPW)
    return source


def minus_r_source(first_sector, lead_words):
    def source(length):
        return wobble.synth_minus_r(length, first_sector >> 1, aux=0x00, amplitude=WOBBLE_AMPL,
                                    phase=-2.0 * math.pi * lead_words / wobble.MINUS_R_SPW)
    return source


def noise_source(seed):
    def source(length):
        rng = random.Random(seed)
        wob = [rng.randrange(-128, 128) for _ in range(length)]
        lpp = [rng.randrange(2) for _ in range(length)]
        return wob, lpp
    return source


def case_plus_r(code):
    stream = Stream(code, SEED + 1)
    stream.lead_in(FIRST_SECTOR)
    for k in range(2 * BLOCK_SECTORS):
        stream.sector(FIRST_SECTOR + k)
    case = Case("plus_r", stream, plus_r_source(FIRST_SECTOR))
    second = FIRST_SECTOR + BLOCK_SECTORS
    case.blocks = [FIRST_SECTOR, second]

    seven = sorted(stream.rng.sample(range(182), 7))
    nine = sorted(stream.rng.sample(range(182), 9))
    stream.erase(second + 4, 5, seven)
    stream.erase(second + 9, 9, nine)
    case.erased[(second + 4, 5)] = seven
    case.erased[(second + 9, 9)] = nine
    stream.flip_sync(second + 6, 13, 26)
    case.notes.append("7 erasures in sector %06x row 5, 9 in sector %06x row 9" % (second + 4, second + 9))
    case.notes.append("sync of sector %06x frame 13 has bit 26 flipped" % (second + 6))

    case.finish(block_end(stream, second) + drain_words(), closing=True)
    case.address_first = FIRST_SECTOR >> 2
    return case


def case_minus_r(code):
    stream = Stream(code, SEED + 2)
    lead_frames = 8
    stream.lead_in(FIRST_SECTOR, lead_frames)
    for k in range(BLOCK_SECTORS):
        stream.sector(FIRST_SECTOR + k)
    case = Case("minus_r", stream, minus_r_source(FIRST_SECTOR, lead_frames * FRAME_WORDS))
    case.blocks = [FIRST_SECTOR]

    # configure while the decode path is held in reset, so the wobble
    # channel starts from reset with the -R settings
    index = 0
    case.command(index, commands.soft_reset(decode=1, host=0))
    settings = [(commands.REG_CTRL, 0x005), (commands.REG_NCO_HI, 0x0B0), (commands.REG_NCO_LO, 0x2C1)]
    coef = wobble.minus_r_coefficients(wobble.FIR_TAPS)
    settings += [(commands.REG_COEF0 + k, coef[k] & 0xFFF) for k in range(wobble.FIR_TAPS // 2)]
    for address, data in settings:
        index += CMD_SPACING
        case.command(index, commands.write(address, data))
    index += CMD_SPACING
    case.command(index, commands.soft_reset(decode=0, host=0))
    require(index + 200 < (lead_frames - 2) * FRAME_WORDS, "minus_r: lead-in too short")
    case.notes.append("decode path held in reset while CTRL, NCO and coefficients are written")

    case.finish(block_end(stream, FIRST_SECTOR) + drain_words(), closing=True)
    case.address_first = FIRST_SECTOR >> 1
    case.word_samples = MINUS_R_SAMPLES
    return case


def case_sync_loss(code):
    stream = Stream(code, SEED + 3)
    stream.lead_in(FIRST_SECTOR)
    for k in range(BLOCK_SECTORS):
        stream.sector(FIRST_SECTOR + k)
    case = Case("sync_loss", stream, plus_r_source(FIRST_SECTOR))
    case.blocks = [FIRST_SECTOR]

    for pattern in code.sync:
        broken = pattern | sum(1 << bit for bit in BREAK_BITS)
        require(bin(broken ^ pattern).count("1") == len(BREAK_BITS) and "0" * 13 not in format(broken, "032b"),
                "sync_loss: BREAK_BITS do not lie in the 14T run")
    stream.break_sync(FIRST_SECTOR + 3, 7)
    for frame in (11, 12):
        stream.break_sync(FIRST_SECTOR + 6, frame)
    for frame in (14, 15, 16):
        stream.break_sync(FIRST_SECTOR + 10, frame)

    # frame 15 ends without a successor word, so row 7 misses its last byte
    case.not_written[FIRST_SECTOR] = [12 * 10 + r for r in range(7, 12)] + [192 + 10]
    case.sync_misses = 6
    case.notes.append("syncs broken: sector 3 frame 7, sector 6 frames 11 and 12, sector 10 frames 14 to 16")

    case.finish(block_end(stream, FIRST_SECTOR) + drain_words(), closing=True)
    case.address_first = FIRST_SECTOR >> 2
    return case


def case_mid_block(code):
    stream = Stream(code, SEED + 4)
    start = FIRST_SECTOR + 5
    stream.lead_in(start)
    number = start
    for _ in range(BLOCK_SECTORS - 5):
        stream.sector(number)
        number += 1

    first = number
    bad_ied = first + 7
    for _ in range(BLOCK_SECTORS):
        stream.sector(number, bad_ied=number == bad_ied)
        number += 1
    for _ in range(6):
        stream.sector(number)
        number += 1

    number = FIRST_SECTOR + 0x100 * BLOCK_SECTORS + 9
    for _ in range(BLOCK_SECTORS - 9):
        stream.sector(number)
        number += 1
    last = number
    for _ in range(BLOCK_SECTORS):
        stream.sector(number)
        number += 1

    case = Case("mid_block", stream, plus_r_source(start))
    case.blocks = [first, last]
    case.ied_error[(bad_ied, 0)] = True
    case.pi_error[(bad_ied, 0)] = True
    case.notes.append("sector %06x has a bad IED (bit 0 of byte 3 flipped)" % bad_ied)
    case.notes.append("sectors 0 to 5 of block %06x, then a jump to sector %06x" % (last - 32, last - 7))

    case.finish(block_end(stream, last) + drain_words(), closing=True)
    case.address_first = start >> 2
    return case


def case_drain(code):
    stream = Stream(code, SEED + 5)
    stream.lead_in(FIRST_SECTOR)
    for k in range(43):
        stream.sector(FIRST_SECTOR + k)
    case = Case("drain", stream, plus_r_source(FIRST_SECTOR))
    case.blocks = [FIRST_SECTOR, FIRST_SECTOR + BLOCK_SECTORS]

    def start(k):
        return stream.sector_start(FIRST_SECTOR + k)

    # B completes at the start of sector 32; A drains from 10000 words
    # before that until 3000 words after, then both blocks are full
    b_done = start(32)
    middle = SECTOR_WORDS // 2
    case.command(0, commands.write(commands.REG_CTRL, CTRL_PAUSE))
    case.command(b_done - 10000, commands.write(commands.REG_CTRL, CTRL_RUN))
    case.command(b_done + 3000, commands.write(commands.REG_CTRL, CTRL_PAUSE))
    case.command(start(33) + middle, commands.status())
    case.command(start(33) + middle + 500, commands.write(commands.REG_CTRL, CTRL_RUN))
    case.command(start(42) + middle, commands.status())
    case.notes.append("sectors 32 to 42 are dropped, the STATUS commands see 2 and 11")

    case.finish(start(42) + middle + 1200)
    case.address_first = FIRST_SECTOR >> 2
    return case


def case_commands(code):
    stream = Stream(code, SEED + 6)
    stream.lead_in(FIRST_SECTOR)
    stream.sector(FIRST_SECTOR)
    case = Case("commands", stream, plus_r_source(FIRST_SECTOR))

    bad_check = list(commands.write(commands.REG_CTRL, 0x00B))
    bad_check[5] ^= 0x5
    case.command(1000, commands.write(commands.REG_CTRL, 0x002))
    case.command(1100, commands.write(commands.REG_LOOP, (wobble.DEFAULT_KI << 4) | wobble.DEFAULT_KP))
    case.command(1200, commands.write(commands.REG_COEF0 + 11, 0x123))
    case.command(1300, bad_check)
    case.command(1400, commands.packet(0x7, 0x3, 0x456))
    case.command(1500, commands.packet(0x0, 0x0, 0x000))
    case.command(2000, commands.status())
    case.command(2100, commands.status())
    case.command(2200, commands.write(commands.REG_NCO_HI, wobble.PLUS_R_FREQ >> 12))
    case.command(2300, commands.soft_reset(decode=0, host=0))
    case.command(2400, commands.write(commands.REG_CTRL, 0x001))
    case.command(2500, commands.status())
    case.notes.append("bad check nibble at 1300, unknown opcodes 0x7 and 0x0 at 1400 and 1500")

    case.finish(4000)
    return case


def case_virus(code):
    stream = Stream(code, SEED + 7, random_sectors=True)
    stream.lead_in(FIRST_SECTOR)
    for k in range(2 * BLOCK_SECTORS):
        stream.random_sector(FIRST_SECTOR + k)
    case = Case("virus", stream, noise_source(SEED + 8))
    case.notes.append("random channel bits between valid syncs and Data IDs, uniform noise wobble")
    case.finish(block_end(stream, FIRST_SECTOR + BLOCK_SECTORS) + drain_words(), closing=True)
    return case


def case_resets_base(code):
    stream = Stream(code, SEED + 9)
    stream.lead_in(FIRST_SECTOR)
    case = Case("resets_base", stream, plus_r_source(FIRST_SECTOR))
    case.finish(31400)
    case.address_first = FIRST_SECTOR >> 2
    return case


CASE_BUILDERS = [case_plus_r, case_minus_r, case_sync_loss, case_mid_block, case_drain,
                 case_commands, case_virus, case_resets_base]


# ============================================================================
# Checks against the generator
# ============================================================================

def packet_fields(packet):
    row = packet[0] >> 8
    flags = packet[0] & 0xFF
    data = []
    for word in packet[6:]:
        data += [word >> 8, word & 0xFF]
    positions = []
    for word in packet[2:6]:
        positions += [word >> 8, word & 0xFF]
    return {"row": row, "sequence": flags >> 4, "not_written": (flags >> 3) & 1, "block": (flags >> 2) & 1,
            "ied_error": (flags >> 1) & 1, "pi_error": flags & 1, "count": packet[1] >> 8,
            "positions": positions, "data": data}


def check_rows(case, result):
    """Compare the model's row packets with the generator's sectors."""
    rows = [packet for _, packet in result.rows]
    require(len(rows) == framebuf.BLOCK_ROWS * len(case.blocks),
            "%s: %d row packets, %d blocks expected" % (case.name, len(rows), len(case.blocks)))
    for block_number, base in enumerate(case.blocks):
        for r in range(framebuf.BLOCK_ROWS):
            fields = packet_fields(rows[block_number * framebuf.BLOCK_ROWS + r])
            require(fields["row"] == r, "%s: row order" % case.name)
            require(fields["sequence"] == (block_number + 1) & 15, "%s: block_seq" % case.name)
            position, sector_row = (r // 12, r % 12) if r < 192 else (r - 192, 12)
            number = base + position
            where = "%s: block %06x row %d" % (case.name, base, r)
            if r in case.not_written.get(base, ()):
                require(fields["not_written"] == 1, where + " should not be written")
                continue
            require(fields["not_written"] == 0, where + " not written")
            expected = list(case.stream.sectors[number]["rows"][sector_row])
            erased = case.erased.get((number, sector_row), [])
            for byte in erased:
                expected[byte] = 0
            require(fields["data"] == expected, where + " data differ from the generator")
            require(fields["count"] == len(erased), where + " erasure count")
            require(fields["positions"] == (erased[:8] + [0xFF] * 8)[:8], where + " erasure positions")
            pi_expected = bool(erased) or case.pi_error.get((number, sector_row), False)
            require(fields["pi_error"] == int(pi_expected), where + " PI flag")
            require(fields["ied_error"] == int(case.ied_error.get((number, sector_row), False)),
                    where + " IED flag")


def check_addresses(case, result):
    """Good address words must be the generator's addresses in order."""
    if case.address_first is None:
        return
    good = [packet for _, packet in result.addresses if packet[0] & 1]
    require(good, "%s: no address word decoded" % case.name)
    previous = None
    for packet in good:
        address = (packet[1] << 8) | (packet[2] >> 8)
        require(address >= case.address_first, "%s: address %06x before the first word" % (case.name, address))
        if previous is not None:
            require(address == previous + 1, "%s: address %06x follows %06x" % (case.name, address, previous))
        previous = address
    expected_words = len(case.fe) // case.word_samples
    require(len(good) >= expected_words - 2, "%s: only %d of %d address words decoded"
            % (case.name, len(good), expected_words))


def masked(words, mask):
    return [w & m for w, m in zip(words, mask)]


def same_outputs(case, first, second):
    if [p for _, p in first.rows] != [p for _, p in second.rows]:
        return "row packets"
    if [p for _, p in first.addresses] != [p for _, p in second.addresses]:
        return "address packets"
    if len(first.statuses) != len(second.statuses):
        return "status count"
    for (_, a), (_, b), mask in zip(first.statuses, second.statuses, case.status_masks):
        if masked(a, mask) != masked(b, mask):
            return "status words"
    return None


# ============================================================================
# Files
# ============================================================================

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, result):
    base = os.path.join(CASES, case.name)
    write_lines(base + ".fe.hex", ["%05x" % len(case.fe)] + ["%05x" % word for word in case.fe])
    write_lines(base + ".cmd.hex", ["%012x" % len(case.run_commands)]
                + [commands.line(index, nibbles) for index, nibbles in case.run_commands])
    lines = ["%04x" % len(result.rows)]
    for _, packet in result.rows:
        lines += ["%04x" % word for word in packet]
    write_lines(base + ".rows.hex", lines)
    lines = ["%04x" % len(result.addresses)]
    for _, packet in result.addresses:
        lines += ["%04x" % word for word in packet]
    write_lines(base + ".addr.hex", lines)
    lines = ["%04x" % len(result.statuses)]
    for (_, packet), mask in zip(result.statuses, case.status_masks):
        lines += ["%04x" % (word & m) for word, m in zip(packet, mask)]
        lines += ["%04x" % m for m in mask]
    write_lines(base + ".status.hex", lines)


# ============================================================================
# Main
# ============================================================================

def run_timings(case, code):
    """Model runs at every timing; None if a packet ends too near the end."""
    results = {name: core.CoreModel(code, timing).run(case.fe, case.run_commands)
               for name, timing in TIMINGS.items()}
    if max(result.end for result in results.values()) + END_MARGIN // 2 > len(case.fe):
        return None
    return results


def build(case_builder, code, verbose):
    started = time.time()
    case = case_builder(code)

    # lengthen the stream until no packet ends near its end (an address
    # word can complete there)
    results = None
    for extra in range(0, 5 * END_MARGIN, END_MARGIN):
        case.materialize(extra)
        results = run_timings(case, code)
        if results is not None:
            break
    require(results is not None, "%s: packets keep ending near the end of the stream" % case.name)

    result = results["nominal"]
    for name, other in results.items():
        difference = same_outputs(case, result, other)
        require(difference is None, "%s: %s differ with the %s timing" % (case.name, difference, name))
    require(len(result.statuses) == len(case.status_masks), "%s: status packets missing" % case.name)
    if case.name != "virus":
        require(result.sync_missed == case.sync_misses, "%s: %d sync misses, %d expected"
                % (case.name, result.sync_missed, case.sync_misses))
    if case.blocks:
        check_rows(case, result)
    check_addresses(case, result)
    if verbose:
        for note in case.notes:
            print("  %s" % note)
        for entry in sorted(result.log, key=lambda entry: entry[0]):
            print("  ", entry)
    return case, result, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/<test>.* from the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to build (default all)")
    parser.add_argument("--verbose", action="store_true", help="print the model's block and command log")
    args = parser.parse_args()

    code = efm.Code()
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for builder in CASE_BUILDERS:
        name = builder.__name__[len("case_"):]
        if args.cases and name not in args.cases:
            continue
        try:
            case, result, seconds = build(builder, code, args.verbose)
        except CaseError as error:
            raise SystemExit("stimulus: %s" % error)
        write_case(case, result)
        total += len(case.fe)
        print("%-12s %7d fe words %4d rows %3d addresses %2d status  %5.1f s"
              % (name, len(case.fe), len(result.rows), len(result.addresses), len(result.statuses), seconds))
    print("total        %7d fe words" % total)


if __name__ == "__main__":
    main()
