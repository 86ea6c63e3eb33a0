# ============================================================================
# efm.py   EFMPlus code tables, encoder and codeword decoder
# ============================================================================

import json
import os

CODE_PATH    = os.path.join(os.path.dirname(os.path.abspath(__file__)), "efm_code.json")
STATES       = (1, 2, 3, 4)
SUB_BYTES    = 88
FRAME_BYTES  = 186

# Sync code of each of the 26 frames of a sector
SYNC_SEQUENCE = [0, 5, 1, 5, 2, 5, 3, 5, 4, 5,
                 1, 6, 2, 6, 3, 6, 4, 6,
                 1, 7, 2, 7, 3, 7, 4, 7]


def next_state3(word):
    return ((word >> 15) | (word >> 3)) & 1


def _digital_sum(codeword, bits):
    """Return (sum, flips) of a word read as NRZI from level +1."""
    level = 1
    total = 0
    for i in range(bits - 1, -1, -1):
        if (codeword >> i) & 1:
            level = -level
        total += level
    return total, level < 0


class Code:
    """Code tables as written by tables.py, with a flat decode lookup."""

    def __init__(self, path=CODE_PATH, data=None):
        if data is None:
            with open(path) as handle:
                data = json.load(handle)
        self.main = {state: [tuple(entry) for entry in data["main"][str(state)]] for state in STATES}
        self.sub = {state: [tuple(entry) for entry in data["substitute"][str(state)]] for state in STATES}
        self.sync = list(data["sync"])
        self.sync_tail_bits = data["sync_tail_bits"]
        self._build_decoder()

    def _build_decoder(self):
        meanings = {}
        for table in (self.main, self.sub):
            for state in STATES:
                for b, (codeword, following) in enumerate(table[state]):
                    meanings.setdefault(codeword, {})[following] = b

        # index = 2*codeword + next_state3, value = byte or -1 for invalid
        self.lookup = [-1] * (1 << 17)
        for codeword, by_state in meanings.items():
            values = set(by_state.values())
            if len(values) == 1:
                value = values.pop()
                self.lookup[2 * codeword] = value
                self.lookup[2 * codeword + 1] = value
            else:
                self.lookup[2 * codeword] = by_state[2]
                self.lookup[2 * codeword + 1] = by_state[3]

    def decode(self, codeword, following_word):
        """Return the byte of a codeword, or None for an invalid one."""
        value = self.lookup[2 * codeword + next_state3(following_word)]
        return None if value < 0 else value

    def valid(self, codeword):
        return self.lookup[2 * codeword] >= 0 or self.lookup[2 * codeword + 1] >= 0


class Encoder:
    """EFMPlus encoder with sync insertion and DSV control.

    For bytes 0..87 the main or the substitute codeword is taken, whichever
    leaves the smaller absolute digital sum value (ties go to the main one).
    """

    def __init__(self, code, dsv_control=True):
        self.code = code
        self.dsv_control = dsv_control
        self.state = 1
        self.level = 1
        self.dsv = 0
        self._sums = {}

    def _sum(self, word, bits):
        key = (word, bits)
        if key not in self._sums:
            self._sums[key] = _digital_sum(word, bits)
        return self._sums[key]

    def _apply(self, word, bits):
        total, flips = self._sum(word, bits)
        self.dsv += self.level * total
        if flips:
            self.level = -self.level

    def codeword(self, byte):
        choice = self.code.main[self.state][byte]
        if self.dsv_control and byte < SUB_BYTES:
            other = self.code.sub[self.state][byte]
            main_dsv = abs(self.dsv + self.level * self._sum(choice[0], 16)[0])
            sub_dsv = abs(self.dsv + self.level * self._sum(other[0], 16)[0])
            if sub_dsv < main_dsv:
                choice = other
        self._apply(choice[0], 16)
        self.state = choice[1]
        return choice[0]

    def sync(self, code_number):
        variant = 0 if self.state in (1, 2) else 1
        pattern = self.code.sync[2 * code_number + variant]
        self._apply(pattern, 32)
        self.state = 1
        return pattern

    def frame(self, frame_number, data):
        """Channel bytes (186) of one sync frame carrying 91 data bytes."""
        out = bytearray()
        pattern = self.sync(SYNC_SEQUENCE[frame_number])
        out += pattern.to_bytes(4, "big")
        for byte in data:
            out += self.codeword(byte).to_bytes(2, "big")
        return out
