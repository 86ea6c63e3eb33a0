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

    def random_sector(self, number, frames=26):
        """Random channel bits between valid syncs, valid Data ID in frame 0."""
        start = len(self.bits)
        for frame in range(frames):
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


class BitStream:
    """Channel bits appended bit by bit, so that the sync grid can move."""

    def __init__(self):
        self.bit_list = []

    def words(self):
        """fe word that holds the next bit."""
        return len(self.bit_list) // 8

    def append(self, data):
        for byte in data:
            self.bit_list.extend((byte >> (7 - i)) & 1 for i in range(8))

    def insert(self, count):
        self.bit_list.extend([0] * count)

    def zeros_to(self, words):
        self.insert(max(0, 8 * words - len(self.bit_list)))

    def extend_to(self, words):
        self.zeros_to(words)

    @property
    def bits(self):
        padded = self.bit_list + [0] * (-len(self.bit_list) % 8)
        out = bytearray(len(padded) // 8)
        for i in range(len(out)):
            value = 0
            for bit in padded[8 * i:8 * i + 8]:
                value = (value << 1) | bit
            out[i] = value
        return bytes(out)


# ============================================================================
# Wobble signals with disturbances
# ============================================================================

def _sample_noise(noise, seed):
    rng = random.Random(seed)
    if noise <= 0:
        return lambda: 0.0
    return lambda: rng.gauss(0.0, noise)


def _clip8(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def adip_signal(length, first_address, amplitude=WOBBLE_AMPL, phase=0.0, noise=0.0, seed=0,
                units=None, corrupt_words=(), aux=0, samples_per_wobble=wobble.PLUS_R_SPW):
    """+R wobble as wobble.synth_plus_r, with unit patterns replaced.

    units maps (word, unit) to the polarity pattern of wobbles 0..7 of that
    unit (oldest in bit 7, 1 = inverted), word 0 being the first word, or to
    (pattern, levels) where levels[p] is the amplitude of wobble p < len(levels).
    """
    units = units or {}
    corrupt = set(corrupt_words)
    gauss = _sample_noise(noise, seed)
    words = {}
    wob = []
    step = 2.0 * math.pi / samples_per_wobble
    for n in range(length):
        psi = n * step + phase
        w = int(math.floor(psi / (2.0 * math.pi)))
        inverted = False
        level = amplitude
        if w >= 0:
            word = w // (wobble.UNIT_WOBBLES * wobble.WORD_UNITS)
            unit = (w // wobble.UNIT_WOBBLES) % wobble.WORD_UNITS
            position = w % wobble.UNIT_WOBBLES
            change = units.get((word, unit))
            if isinstance(change, tuple):
                change, levels = change
                if position < len(levels):
                    level = levels[position]
            if position < 8:
                if change is not None:
                    pattern = change
                elif unit == 0:
                    pattern = wobble.ADIP_SYNC
                else:
                    if word not in words:
                        words[word] = wobble.address_word_bits(first_address + word, aux, word in corrupt)
                    pattern = wobble.ADIP_DATA1 if words[word][unit - 1] else wobble.ADIP_DATA0
                inverted = bool((pattern >> (7 - position)) & 1)
        value = level * math.sin(psi)
        wob.append(_clip8((-value if inverted else value) + gauss()))
    return wob, [0] * length


def prepit_signal(length, first_address, amplitude=WOBBLE_AMPL, phase=0.0, noise=0.0, seed=0,
                  frames=None, corrupt_words=(), aux=0):
    """-R wobble as wobble.synth_minus_r, with pre-pit frames replaced.

    frames maps (word, frame) to the pre-pit bits (b2, b1, b0) of that frame,
    or to the pits of its wobbles 0 to 7.
    """
    frames = frames or {}
    corrupt = set(corrupt_words)
    gauss = _sample_noise(noise, seed)
    words = {}
    wob = []
    lpp = []
    step = 2.0 * math.pi / wobble.MINUS_R_SPW
    for n in range(length):
        psi = n * step + phase
        w = int(math.floor(psi / (2.0 * math.pi)))
        within = psi - 2.0 * math.pi * w
        pit = 0
        if w >= 0 and math.pi / 2.0 <= within < math.pi / 2.0 + step:
            word = w // (wobble.FRAME_WOBBLES * wobble.WORD_UNITS)
            frame = (w // wobble.FRAME_WOBBLES) % wobble.WORD_UNITS
            position = w % wobble.FRAME_WOBBLES
            if (word, frame) in frames:
                bits = frames[(word, frame)]
            elif frame == 0:
                bits = (1, 1, 1)
            else:
                if word not in words:
                    words[word] = wobble.address_word_bits(first_address + word, aux, word in corrupt)
                bits = (1, 0, words[word][frame - 1])
            if position < len(bits):
                pit = bits[position]
        wob.append(_clip8(amplitude * math.sin(psi) + gauss()))
        lpp.append(pit)
    return wob, lpp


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
        self.check = None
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


def minus_r_source(first_sector, lead_words, frames=None):
    def source(length):
        return prepit_signal(length, first_sector >> 1, aux=0x00, frames=frames,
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


def minus_r_settings(case, index, tolerance=1):
    """-R settings written while the decode path is held in reset."""
    case.command(index, commands.soft_reset(decode=1, host=0))
    settings = [(commands.REG_CTRL, 0x004 | tolerance), (commands.REG_NCO_HI, wobble.MINUS_R_FREQ >> 12),
                (commands.REG_NCO_LO, wobble.MINUS_R_FREQ & 0xFFF)]
    coef = wobble.minus_r_coefficients(wobble.FIR_TAPS)
    settings += [(commands.REG_COEF0 + k, coef[k] & 0xFFF) for k in range(wobble.FIR_TAPS // 2)]
    for address, data in settings:
        index += CMD_SPACING
        case.command(index, commands.write(address, data))
    index += CMD_SPACING
    case.command(index, commands.soft_reset(decode=0, host=0))
    return index


# Pre-pit frames of the minus_r case that do not match, one, two and three in
# a row, so that the flywheel bridges each run inside a word whose check stays
# good. None leaves out the pit of wobble 0, a number adds a stray pit at that
# wobble.
MINUS_R_MISSED = {(1, 9): None, (3, 25): None, (3, 26): 5, (5, 0): None, (5, 1): 7, (5, 2): 3}


def missed_frames(first_address, missed):
    frames = {}
    for (word, frame), stray in missed.items():
        if frame == 0:
            bits = [1, 1, 1]
        else:
            bits = [1, 0, wobble.address_word_bits(first_address + word, 0x00)[frame - 1]]
        if stray is None:
            bits[0] = 0
        else:
            bits += [0] * (stray - len(bits)) + [1]
        frames[(word, frame)] = tuple(bits)
    return frames


def case_minus_r(code):
    stream = Stream(code, SEED + 2)
    lead_frames = 8
    stream.lead_in(FIRST_SECTOR, lead_frames)
    for k in range(BLOCK_SECTORS):
        stream.sector(FIRST_SECTOR + k)
    first_address = FIRST_SECTOR >> 1
    missed = missed_frames(first_address, MINUS_R_MISSED)
    case = Case("minus_r", stream, minus_r_source(FIRST_SECTOR, lead_frames * FRAME_WORDS, missed))
    case.blocks = [FIRST_SECTOR]

    # configure while the decode path is held in reset, so the wobble
    # channel starts from reset with the -R settings
    index = minus_r_settings(case, 0)
    require(index + 200 < (lead_frames - 2) * FRAME_WORDS, "minus_r: lead-in too short")
    case.notes.append("decode path held in reset while CTRL, NCO and coefficients are written")
    case.notes.append("pre-pit frames without a match, 1, 2 and 3 in a row, in words 1, 3 and 5")

    case.finish(block_end(stream, FIRST_SECTOR) + drain_words(), closing=True)
    case.address_first = first_address
    case.word_samples = MINUS_R_SAMPLES

    def check(case, result):
        good = [(packet[1] << 8) | (packet[2] >> 8) for _, packet in result.addresses if packet[0] & 1]
        for word in sorted({word for word, _ in MINUS_R_MISSED}):
            require(first_address + word in good, "minus_r: word %d with missed frames not decoded" % word)

    case.check = check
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

    # Data ID and IED of one sector erased. The six erased bytes are stored
    # as 0x00, which would pass the IED as sector 0, so the check must fail
    # on the erasures and count the sector on.
    erased_id = first + 3
    id_positions = list(range(6))
    stream.erase(erased_id, 0, id_positions)

    case = Case("mid_block", stream, plus_r_source(start))
    case.blocks = [first, last]
    case.ied_error[(bad_ied, 0)] = True
    case.pi_error[(bad_ied, 0)] = True
    case.erased[(erased_id, 0)] = id_positions
    case.ied_error[(erased_id, 0)] = True
    case.notes.append("sector %06x has a bad IED (bit 0 of byte 3 flipped)" % bad_ied)
    case.notes.append("sector %06x has bytes 0 to 5 of row 0 erased" % erased_id)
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

    # A completes at the start of sector 16 and is held by pause. A host
    # soft reset 20 us later must keep it, since none of its rows has gone
    # out. B completes at the start of sector 32; A drains from 10000 words
    # before that until 3000 words after, then both blocks are full.
    a_held = start(16) + 1050
    b_done = start(32)
    middle = SECTOR_WORDS // 2
    case.command(0, commands.write(commands.REG_CTRL, CTRL_PAUSE))
    case.command(a_held, commands.soft_reset(decode=0, host=1))
    case.command(a_held + CMD_SPACING, commands.soft_reset(decode=0, host=0))
    case.command(b_done - 10000, commands.write(commands.REG_CTRL, CTRL_RUN))
    case.command(b_done + 3000, commands.write(commands.REG_CTRL, CTRL_PAUSE))
    case.command(start(33) + middle, commands.status())
    case.command(start(33) + middle + 500, commands.write(commands.REG_CTRL, CTRL_RUN))
    case.command(start(42) + middle, commands.status())
    case.notes.append("host soft reset while A is held by pause, sectors 32 to 42 are dropped, "
                      "the STATUS commands see 2 and 11")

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


# The first block has sectors of two frames, which give the Data ID alone, so
# that it completes after 0.11 ms and the first drain starts as early as the
# sector rules allow. Two blocks of whole sectors follow.
VIRUS_SHORT_FRAMES = 2


def case_virus(code):
    stream = Stream(code, SEED + 7, random_sectors=True)
    stream.lead_in(FIRST_SECTOR)
    for k in range(BLOCK_SECTORS):
        stream.random_sector(FIRST_SECTOR + k, frames=VIRUS_SHORT_FRAMES)
    for k in range(BLOCK_SECTORS, 3 * BLOCK_SECTORS):
        stream.random_sector(FIRST_SECTOR + k)
    case = Case("virus", stream, noise_source(SEED + 8))
    case.sync_misses = None
    case.notes.append("a block of two-frame sectors, then random channel bits between valid syncs and Data IDs, "
                      "uniform noise wobble")
    case.finish(block_end(stream, FIRST_SECTOR + 2 * BLOCK_SECTORS) + drain_words(), closing=True)
    return case


# Blocks of the host soft reset cases in the resets run. Each block of short
# sectors has two lead-in frames and a closing sector, and channel zeros
# longer than a drain follow it, so that the model drains every block before
# the next one completes. The run streams the blocks alone, at its own times.
RESETS_BLOCKS = 6


def case_resets_base(code):
    stream = Stream(code, SEED + 9)
    channel = BitStream()
    case = Case("resets_base", channel, lambda length: ([0] * length, [0] * length))
    sent = {}

    def frames(number, frame_list):
        rows = stream.sector_rows(number)
        sent[number] = rows
        for frame in frame_list:
            row = rows[frame // 2]
            first = (frame % 2) * 91
            channel.append(stream.encoder.frame(frame, row[first:first + 91]))

    bases = [FIRST_SECTOR + 0x100 * k for k in range(RESETS_BLOCKS)]
    for base in bases:
        frames(base - 1, (24, 25))
        for k in range(BLOCK_SECTORS):
            frames(base + k, range(3))
        frames(base + 0x81, range(2))
        channel.zeros_to(channel.words() + DRAIN_MAX + 1000)

    case.sync_misses = None
    case.notes.append("%d blocks of three-frame sectors, each followed by channel zeros" % RESETS_BLOCKS)
    case.finish(channel.words())

    def check(case, result):
        rows = [packet for _, packet in result.rows]
        require(len(rows) == RESETS_BLOCKS * framebuf.BLOCK_ROWS, "resets_base: %d row packets" % len(rows))
        for block, base in enumerate(bases):
            for r in range(framebuf.BLOCK_ROWS):
                fields = packet_fields(rows[block * framebuf.BLOCK_ROWS + r])
                where = "resets_base: block %d row %d" % (block, r)
                require((fields["block"], fields["sequence"], fields["row"]) == (0, (block + 1) & 15, r), where)
                if r < 192 and r % 12 == 0:
                    require(fields["not_written"] == 0 and fields["data"] == sent[base + r // 12][0], where + " data")
                else:
                    require(fields["not_written"] == 1, where + " written")

    case.check = check
    return case


# ----------------------------------------------------------------------------
# Short sectors: block sequence numbers and the sync tolerance
# ----------------------------------------------------------------------------

DRAIN_MAX    = framebuf.BLOCK_ROWS * TIMINGS["slow"].host.row_words
PATTERN_BITS = 32

# Pre-pit words of the blocks case: a lost word sync, then bad check codes
# from word 3 on until the flywheel gives up (fly_count 9), among them three
# lost word syncs in a row and four frames without their pre-pit at wobble 0.
# The predicted addresses carry across bit 23.
BLOCKS_FIRST_ADDRESS = 0x7FFFF8
BLOCKS_LOST_SYNC     = 2
BLOCKS_BAD_CHECK     = range(3, 15)
BLOCKS_LOST_SYNCS    = (6, 7, 8)
BLOCKS_BAD_FRAMES    = (10, range(20, 24))


def sync_flips(rng, code, pattern, distance, tolerance, head_bits):
    """Bits to flip in a sync code: distance from its own pattern, and for a
    code beyond the tolerance, more than the tolerance from every pattern."""
    for _ in range(1000):
        head = min(head_bits, distance)
        tail = code.sync_tail_bits
        bits = rng.sample(range(tail, PATTERN_BITS), head) + rng.sample(range(tail), distance - head)
        word = pattern
        for bit in bits:
            word ^= 1 << bit
        nearest = min(bin(word ^ other).count("1") for other in code.sync)
        if distance <= tolerance or nearest > tolerance:
            return bits
    raise CaseError("blocks: no sync error pattern for distance %d" % distance)


def case_blocks(code):
    stream = Stream(code, SEED + 10)
    channel = BitStream()
    rng = random.Random(SEED + 11)
    case = Case("blocks", channel, None)
    sent = {}

    def frames(number, frame_list, flips=()):
        rows = stream.sector_rows(number)
        sent[number] = rows
        for frame in frame_list:
            row = rows[frame // 2]
            first = (frame % 2) * 91
            data = bytearray(stream.encoder.frame(frame, row[first:first + 91]))
            if frame == 0 and flips:
                pattern = int.from_bytes(data[0:4], "big")
                for bit in flips:
                    pattern ^= 1 << bit
                data[0:4] = pattern.to_bytes(4, "big")
            channel.append(data)

    # Three frames complete row 0, two only give the Data ID
    def short_sector(number, flips=(), frame_count=2):
        start = channel.words()
        frames(number, range(frame_count), flips)
        return start

    def next_pattern():
        """Sync code of the next frame 0, as the encoder will choose it."""
        variant = 0 if stream.encoder.state in (1, 2) else 1
        return code.sync[variant]

    # -R settings during the lead-in, the decode path held in reset meanwhile.
    # Tolerance 0 up to the tolerance pairs: no data can then imitate a sync code.
    lead_frames = 6
    minus_r_settings(case, 0, tolerance=0)
    frames(FIRST_SECTOR - 1, range(26 - lead_frames, 26))

    # A completes twice in a row: the first block drains before the next opens
    for k in range(BLOCK_SECTORS):
        short_sector(FIRST_SECTOR + k, frame_count=3)
    closer = short_sector(FIRST_SECTOR + 0x101)
    channel.zeros_to(closer + DRAIN_MAX + 1000)

    # The second block moves the sync grid by one bit after every fourth
    # sector. The first sector after a move is lost while the search finds the
    # new grid, so the next one carries the same number.
    second = FIRST_SECTOR + 0x200
    frames(second - 1, (24, 25))
    garbled = []
    for k in range(BLOCK_SECTORS):
        if k and k % 4 == 0:
            channel.insert(1)
            garbled.append(second + k - 1)
            short_sector(second + k, frame_count=3)
        short_sector(second + k, frame_count=3)
    for k in range(BLOCK_SECTORS):
        short_sector(second + BLOCK_SECTORS + k, frame_count=3)
    second_done = channel.words() + 20

    # Both blocks busy: every Data ID that is read counts as a dropped sector.
    # Each pair of sectors has a frame 0 sync at the tolerance and one beyond it.
    # The tolerance for the next pair is written after the frame 0 sync of the
    # second sector, then the status request, so that the snapshot follows both.
    # The grid moves with the tolerance back at 1, so that data imitating a sync
    # code seldom delays the new lock.
    number = second + 2 * BLOCK_SECTORS
    short_sector(number)
    number += 1
    pairs = []
    for shift in (0, 1, 1, 1):
        if shift:
            channel.insert(shift)
            for _ in range(4):
                number += number % BLOCK_SECTORS == 0
                short_sector(number)
                number += 1
        case.command(channel.words() - FRAME_WORDS + 40, commands.write(commands.REG_CTRL, 0x004))
        for tolerance in (0, 1, 2, 3):
            head_bits = (tolerance + len(pairs)) % 3
            for distance in (tolerance, tolerance + 1):
                number += number % BLOCK_SECTORS == 0
                second_start = channel.words()
                flips = sync_flips(rng, code, next_pattern(), distance, tolerance, head_bits)
                short_sector(number, flips)
                number += 1
            pairs.append(tolerance == 0)
            following = 0x004 | (tolerance + 1) if tolerance < 3 else 0x005
            case.command(second_start + 20, commands.write(commands.REG_CTRL, following))
            case.command(second_start + 60, commands.status())
    while channel.words() < second_done + DRAIN_MAX + 1000:
        number += number % BLOCK_SECTORS == 0
        short_sector(number)
        number += 1

    # A opens again while B drains
    fourth = FIRST_SECTOR + 0x400
    for k in range(BLOCK_SECTORS):
        short_sector(fourth + k, frame_count=3)
    fourth_done = short_sector(fourth + 0x101) + 20

    lost = {(word, 0): (1, 0, 0) for word in (BLOCKS_LOST_SYNC,) + BLOCKS_LOST_SYNCS}
    word, bad_frames = BLOCKS_BAD_FRAMES
    lost.update({(word, frame): (0, 0, 1) for frame in bad_frames})

    def source(length):
        return prepit_signal(length, BLOCKS_FIRST_ADDRESS, frames=lost, corrupt_words=BLOCKS_BAD_CHECK, aux=0x69)

    case.wobble_source = source
    case.word_samples = MINUS_R_SAMPLES
    case.sync_misses = None
    case.notes.append("blocks A, A, B, A of short sectors; sync tolerance pairs at the four bit offsets")
    case.finish(fourth_done + 2 * DRAIN_MAX + END_MARGIN, closing=True)

    def check(case, result):
        rows = [packet for _, packet in result.rows]
        require(len(rows) == 4 * framebuf.BLOCK_ROWS, "blocks: %d row packets" % len(rows))
        bases = (FIRST_SECTOR, second, second + BLOCK_SECTORS, fourth)
        for block, (ident, sequence) in enumerate(((0, 1), (0, 2), (1, 3), (0, 4))):
            for r in range(framebuf.BLOCK_ROWS):
                fields = packet_fields(rows[block * framebuf.BLOCK_ROWS + r])
                where = "blocks: block %d row %d" % (block, r)
                require((fields["block"], fields["sequence"], fields["row"]) == (ident, sequence, r), where)
                number = bases[block] + r // 12
                if r < 192 and r % 12 == 0:
                    require(fields["not_written"] == 0 and fields["data"] == sent[number][0], where + " data")
                elif not (r < 192 and r % 12 == 1 and number in garbled):
                    require(fields["not_written"] == 1, where + " written")
        dropped = [packet[3] for _, packet in result.statuses]
        for k, after_shift in enumerate(pairs):
            if k and not after_shift:
                require(dropped[k] - dropped[k - 1] == 1, "blocks: sync pair %d counted %d"
                        % (k, dropped[k] - dropped[k - 1]))

    case.check = check
    return case


# ----------------------------------------------------------------------------
# Wobble channel: soft decisions at their limits, saturation, unit misses,
# a search lock off the grid, a slip of the unit grid
# ----------------------------------------------------------------------------

# A data unit whose wobbles 1 to 7 are all normal: its soft decision compares
# equal sums, so the bit is 0 by the strict comparison
ADIP_MONOTONE = 0b10000000

# Three polarity errors that keep the soft decision of a data unit
ADIP_BAD_FLIPS = {0: 0b10010100, 1: 0b10010001}

# Filter of six full-scale tap pairs around the centre, which saturates at
# full input amplitude, and the loop turned down to match its gain
SATURATING_COEF = [0, 0, -2047, 2047, 2047, -2047, -2047, 2047, 0, 0, 0, 0]
SATURATING_LOOP = 0x0F7

# Speed error of the disc in part 3 of the wobble case, and a filter with
# every tap pair in use, the outer ones weak
SLOW_DISC     = 1e-3
CREEPING_COEF = [24, -40, 64, -96, 128, -256, -384, 512, 0, 0, 0, 0]

# Parts 1 to 3 start in unit 40 of the word before the first whole one
LEAD_WOBBLES = 40 * wobble.UNIT_WOBBLES
LEAD_SAMPLES = LEAD_WOBBLES * wobble.PLUS_R_SPW
LEAD_PHASE   = 2.0 * math.pi * LEAD_WOBBLES

# Part 4 starts in unit 46 and its decode path is released 15 samples into
# unit 49 (3.59 wobbles), so that two data units and then whole words follow.
# A unit search that locks with no misses counted (release 1.7) locks there 2
# wobbles late, on a grid that its miss test never leaves, but only from this
# one sample and a span of sampling phases about 0.03 wobbles wide. The
# release command is therefore placed at a word index where the testbench's
# command latency with the 9.433 ns core is the model's CMD_LATENCY.
CLEAN_LEAD_WOBBLES = 46 * wobble.UNIT_WOBBLES
CLEAN_LEAD_SAMPLES = CLEAN_LEAD_WOBBLES * wobble.PLUS_R_SPW
CLEAN_PHASE        = 2.0 * math.pi * CLEAN_LEAD_WOBBLES - 1.0
CLEAN_RELEASE      = (49 - 46) * wobble.UNIT_WOBBLES * wobble.PLUS_R_SPW + 15

# Part 4 loses 2 monotone wobbles (8 samples) of unit 1 in word 3, so that
# every later unit starts 2 wobbles early and a counter locked on the grid is
# then 2 wobbles late, with the wobble phase continuous. A miss test on the
# pattern distance alone (release 1.7) finds only the sync units bad there and
# keeps the lock.
SLIP_WOBBLE  = (3 * wobble.WORD_UNITS + 1) * wobble.UNIT_WOBBLES + 40
SLIP_SAMPLES = 2 * wobble.PLUS_R_SPW
SLIP_START   = (SLIP_WOBBLE - CLEAN_LEAD_WOBBLES) * wobble.PLUS_R_SPW


def plus_r_settings(case, index, nco_freq, coef=None, loop=None):
    """+R settings written while the decode path is held in reset."""
    case.command(index, commands.soft_reset(decode=1, host=0))
    settings = [(commands.REG_NCO_HI, nco_freq >> 12), (commands.REG_NCO_LO, nco_freq & 0xFFF)]
    if loop is not None:
        settings.append((commands.REG_LOOP, loop))
    if coef is not None:
        settings += [(commands.REG_COEF0 + k, coef[k] & 0xFFF) for k in range(wobble.FIR_TAPS // 2)]
    for address, data in settings:
        index += CMD_SPACING
        case.command(index, commands.write(address, data))
    index += CMD_SPACING
    case.command(index, commands.soft_reset(decode=0, host=0))
    return index


def case_wobble(code):
    channel = BitStream()
    case = Case("wobble", channel, None)
    first = 0x012340
    second = 0x023450
    third = 0x034560
    first_aux = 0x5A
    second_aux = 0x3C

    # Part 1, NCO 0.4 % off. In word 1 the zeros are monotone units and the
    # ones monotone units whose wobbles 1 to 4 have less than half the
    # amplitude. Word 2 is quiet throughout, its zeros monotone units, with
    # three bad units in a row. Word 3 has four (a lost unit lock).
    part1_words = 5
    quiet = [60] + [25] * 4
    units = {}
    bits = wobble.address_word_bits(first + 1, first_aux)
    for unit in range(1, 49):
        units[(1, unit)] = (ADIP_MONOTONE, quiet) if bits[unit - 1] else ADIP_MONOTONE
    bits = wobble.address_word_bits(first + 2, first_aux) + [0] * 3
    for unit in range(wobble.WORD_UNITS):
        if unit == 0:
            pattern = wobble.ADIP_SYNC
        else:
            pattern = wobble.ADIP_DATA1 if bits[unit - 1] else ADIP_MONOTONE
        units[(2, unit)] = (pattern, [10] * wobble.UNIT_WOBBLES)
    for word, run in ((2, range(20, 23)), (3, range(20, 24))):
        bits = wobble.address_word_bits(first + word, first_aux)
        for unit in run:
            bit = bits[unit - 1]
            pattern = (wobble.ADIP_DATA1 if bit else wobble.ADIP_DATA0) ^ ADIP_BAD_FLIPS[bit]
            change = units.get((word, unit))
            units[(word, unit)] = (pattern, change[1]) if isinstance(change, tuple) else pattern
    index = plus_r_settings(case, 0, wobble.PLUS_R_FREQ + 0x1234)
    # COEF11 is no filter tap at 16 taps: its write must change nothing
    case.command(index + CMD_SPACING, commands.write(commands.REG_COEF0 + 11, 0x7FF))
    part2 = part1_words * ADIP_SAMPLES - LEAD_SAMPLES

    # Part 2, saturating filter. Word 1 has a bad check code, so that it is
    # reported as received. In word 2 the ones are monotone units whose
    # wobbles 1 to 4 are quieter, so that only the louder ones saturate.
    # Status requests with every address and data 0x800 change no setting.
    bits = wobble.address_word_bits(second + 2, second_aux)
    ones = [unit for unit in range(1, 49) if bits[unit - 1]]
    levels = [127] + [95] * 4 + [127] * (wobble.UNIT_WOBBLES - 5)
    stepped = {(2, unit): (ADIP_MONOTONE, levels) for unit in ones[1:40:3]}
    index = plus_r_settings(case, part2 + 200, wobble.PLUS_R_FREQ, SATURATING_COEF, SATURATING_LOOP)
    for address in range(16):
        index += CMD_SPACING
        case.command(index, commands.packet(commands.OP_STATUS, address, 0x800))
    part2_words = 3
    part3 = part2 + part2_words * ADIP_SAMPLES - LEAD_SAMPLES

    # Part 3, the disc 0.1 % slow and the NCO set to match, every filter tap in
    # use, default loop: the sampling phase creeps along the wobble, so the
    # soft decisions of monotone units come out either way. No word is good
    # after the soft reset, so each is reported with its received address.
    slow_spw = wobble.PLUS_R_SPW * (1.0 + SLOW_DISC)
    third_units = {}
    for word in (1, 2):
        bits = wobble.address_word_bits(third + word, first_aux)
        third_units.update({(word, unit): ADIP_MONOTONE for unit in range(1, 49) if not bits[unit - 1]})
    plus_r_settings(case, part3 + 200, int(round((1 << 24) / slow_spw)), CREEPING_COEF, wobble.DEFAULT_LOOP)
    part3_words = 3
    part4 = part3 + part3_words * ADIP_SAMPLES - LEAD_SAMPLES

    # Part 4, a clean disc at full amplitude with the reset settings, a
    # decode soft reset pair at the minimum spacing, and a slip of 2 wobbles in
    # word 3. Words 1, 2 and 4 must be good.
    fourth = 0x045670
    plus_r_settings(case, part4 + 200, wobble.PLUS_R_FREQ, wobble.default_coefficients(), wobble.DEFAULT_LOOP)
    release = part4 + CLEAN_RELEASE - core.CMD_LATENCY
    case.command(release - CMD_SPACING, commands.soft_reset(decode=1, host=0))
    case.command(release, commands.soft_reset(decode=0, host=0))
    slip = part4 + SLIP_START
    part4_words = 5

    def source(length):
        wob, lpp = adip_signal(part2, first, amplitude=60, phase=LEAD_PHASE + 1.0, units=units, aux=first_aux)
        more, more_lpp = adip_signal(part3 - part2, second, amplitude=127, phase=LEAD_PHASE + math.pi / 4,
                                     units=stepped, corrupt_words=(1,), aux=second_aux)
        last, last_lpp = adip_signal(part4 - part3, third, amplitude=60, phase=LEAD_PHASE + 1.0, units=third_units,
                                     aux=first_aux, samples_per_wobble=slow_spw)
        rest = max(0, length - part4)
        clean, clean_lpp = adip_signal(rest + SLIP_SAMPLES, fourth, amplitude=127, phase=CLEAN_PHASE)
        del clean[SLIP_START:SLIP_START + SLIP_SAMPLES]
        del clean_lpp[:SLIP_SAMPLES]
        return (wob + more + last + clean)[:length], (lpp + more_lpp + last_lpp + clean_lpp)[:length]

    case.wobble_source = source
    case.sync_misses = None
    case.notes.append("+R only, fe_bits all zero; part 1 at NCO +0x1234, part 2 with a saturating filter, "
                      "part 3 with the disc 0.1 % slow, part 4 a decode release 3.59 wobbles into unit 49 "
                      "and a slip of 2 wobbles in word 3")
    case.finish(part4 + part4_words * ADIP_SAMPLES - CLEAN_LEAD_SAMPLES - SLIP_SAMPLES, closing=True)

    def check(case, result):
        events = [(packet[0] & 0xFF, (packet[1] << 8) | (packet[2] >> 8), packet[2] & 0xFF)
                  for now, packet in result.addresses if now < part4]
        released = [(packet[0] & 0xFF, (packet[1] << 8) | (packet[2] >> 8))
                    for now, packet in result.addresses if part4 <= now < slip]
        slipped = [(packet[0] & 0xFF, (packet[1] << 8) | (packet[2] >> 8))
                   for now, packet in result.addresses if now >= slip]
        good = [address for flags, address, _ in events if flags & 1]
        for address in (first + 1, first + 2, first + 4, second + 2):
            require(address in good, "wobble: address %06x not decoded" % address)
        require(first + 3 not in [address for _, address, _ in events], "wobble: word %06x decoded" % (first + 3))
        require((0xF0, second + 1, second_aux) in events, "wobble: word %06x not reported as received" % (second + 1))
        require([flags for flags, address, _ in events[-2:]] == [0xF0, 0xF0], "wobble: part 3 words not as received")
        require(released == [(0x09, fourth + 1), (0x09, fourth + 2)],
                "wobble: words %06x and %06x not good after the decode release, %s reported"
                % (fourth + 1, fourth + 2, ["%02x %06x" % event for event in released] or "none"))
        require([address for flags, address in slipped if flags & 1] == [fourth + 4],
                "wobble: word %06x not the one good word after the slip, %s reported"
                % (fourth + 4, ["%02x %06x" % event for event in slipped] or "none"))

    case.check = check
    return case


CASE_BUILDERS = [case_plus_r, case_minus_r, case_sync_loss, case_mid_block, case_drain,
                 case_commands, case_virus, case_resets_base, case_blocks,
                 case_wobble]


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

    # The case's own checks come first, so that a fault seen at one command
    # latency alone is reported by them
    result = results["nominal"]
    require(len(result.statuses) == len(case.status_masks), "%s: status packets missing" % case.name)
    if case.sync_misses is not None:
        require(result.sync_missed == case.sync_misses, "%s: %d sync misses, %d expected"
                % (case.name, result.sync_missed, case.sync_misses))
    if case.blocks:
        check_rows(case, result)
    check_addresses(case, result)
    if case.check is not None:
        case.check(case, result)
    for name, other in results.items():
        difference = same_outputs(case, result, other)
        require(difference is None, "%s: %s differ with the %s timing" % (case.name, difference, name))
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
