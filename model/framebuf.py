# ============================================================================
# framebuf.py   Sector control, block control and row storage model
# ============================================================================

from collections import deque

import gf256

EMPTY   = 0
FILLING = 1
FULL    = 2

BLOCK_ROWS     = 208
DATA_ROWS      = 192
SECTOR_ROWS    = 12
ROW_BYTES      = 182
FRAME_BYTES    = 91
ERASURE_SLOTS  = 8
ROW_WORDS      = 24
ID_LAST_BYTE   = 5
LAST_POSITION  = 15
DROPPED_MAX    = 0xFFFF


def logical_row(position, sector_row):
    if sector_row < SECTOR_ROWS:
        return SECTOR_ROWS * position + sector_row
    return DATA_ROWS + position


class Row:
    """One stored row: data bytes and the status bytes 182..191."""

    def __init__(self, data, erasures, pi_error, ied_error):
        self.data = list(data)
        self.erasure_count = min(len(erasures), 255)
        self.positions = (list(erasures[:ERASURE_SLOTS]) + [0xFF] * ERASURE_SLOTS)[:ERASURE_SLOTS]
        self.pi_error = pi_error
        self.ied_error = ied_error

    def words(self):
        """The 24 memory words, byte 8w+k in bits [8k+7:8k] of word w."""
        flags = (self.ied_error << 1) | self.pi_error
        stored = self.data + [self.erasure_count, flags] + self.positions
        return [int.from_bytes(bytes(stored[8 * w:8 * w + 8]), "little") for w in range(ROW_WORDS)]


class Block:
    def __init__(self, ident):
        self.ident = ident
        self.state = EMPTY
        self.rows = [None] * BLOCK_ROWS
        self.sequence = 0


class FrameBuffer:
    """Writer side of frame_buffer plus the block states shared with the host.

    byte() takes the decoder's bytes in order. Block events are logged with
    the fe word index at which they happen.
    """

    def __init__(self):
        self.blocks = [Block(0), Block(1)]
        self.ready = deque()
        self.dropped_sectors = 0
        self.discarded_blocks = 0
        self.completed_blocks = 0
        self.log = []
        self.reset_writer()

    def reset_writer(self):
        """Decode path reset: sector control and row assembly restart."""
        for block in self.blocks:
            if block.state == FILLING:
                block.state = EMPTY
        self.open = None
        self.expected = None
        self.last_position = None
        self.target = None
        self.dropping = False
        self.row_data = []
        self.row_key = None
        self.row_broken = True
        self.syndromes = gf256.PiSyndromes()
        self.erasures = []

    # ------------------------------------------------------------------ bytes
    def byte(self, now, frame, index, value, erasure):
        sector_row = frame // 2
        position = (frame % 2) * FRAME_BYTES + index
        if position == 0:
            self.row_data = []
            self.row_key = sector_row
            self.row_broken = False
            self.syndromes.clear()
            self.erasures = []
        elif self.row_key != sector_row or position != len(self.row_data):
            self.row_broken = True
        if self.row_broken:
            return

        self.row_data.append(value)
        self.syndromes.update(value)
        if erasure:
            self.erasures.append(position)

        if frame == 0 and index == ID_LAST_BYTE:
            self.id_check(now, self.row_data[:6], any(p <= ID_LAST_BYTE for p in self.erasures))
        if position == ROW_BYTES - 1:
            self.row_end(now, sector_row)

    # -------------------------------------------------------------- sector ID
    def id_check(self, now, id_bytes, erased=False):
        """An erased ID byte fails the check, as a bad IED does."""
        number = (id_bytes[1] << 16) | (id_bytes[2] << 8) | id_bytes[3]
        good = not erased and gf256.ied_good(id_bytes)
        if not good:
            if self.expected is None:
                self.target = None
                self.log.append((now, "ignored", number, "bad IED"))
                return
            number = self.expected

        if self.open is not None and self.last_position == LAST_POSITION:
            self.close(now)
        if self.open is not None and number != self.expected:
            block = self.blocks[self.open]
            block.state = EMPTY
            self.open = None
            self.discarded_blocks += 1
            self.log.append((now, "discard", block.ident, number))
        self.expected = (number + 1) & 0xFFFFFF

        position = number & 15
        if self.open is None:
            empty = [block.ident for block in self.blocks if block.state == EMPTY]
            if position == 0 and empty:
                block = self.blocks[empty[0]]
                block.state = FILLING
                block.rows = [None] * BLOCK_ROWS
                self.open = block.ident
                self.dropping = False
                self.log.append((now, "open", block.ident, number))
            if self.open is None:
                if position == 0 or self.dropping:
                    self.dropping = True
                    self.dropped_sectors = min(self.dropped_sectors + 1, DROPPED_MAX)
                    self.log.append((now, "drop", None, number))
                else:
                    self.log.append((now, "ignored", number, "waits for s = 0"))
                self.target = None
                return

        self.target = (self.open, position, not good)
        self.last_position = position

    # ---------------------------------------------------------------- row end
    def row_end(self, now, sector_row):
        if self.target is None:
            return
        ident, position, ied_bad = self.target
        block = self.blocks[ident]
        row = Row(self.row_data, self.erasures, int(self.syndromes.error()),
                  int(ied_bad and sector_row == 0))
        block.rows[logical_row(position, sector_row)] = row
        if sector_row == SECTOR_ROWS and position == LAST_POSITION:
            self.close(now)

    def close(self, now):
        block = self.blocks[self.open]
        block.state = FULL
        self.completed_blocks += 1
        block.sequence = self.completed_blocks & 15
        self.ready.append(block.ident)
        self.log.append((now, "complete", block.ident, block.sequence))
        self.open = None
        self.target = None

    # -------------------------------------------------------------- host side
    def drained(self, now, ident):
        block = self.blocks[ident]
        block.state = EMPTY
        self.ready.remove(ident)
        self.log.append((now, "empty", ident, None))
