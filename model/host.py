# ============================================================================
# host.py   Host link packets and drain scheduling model
# ============================================================================

import framebuf

HDR_ADDRESS = 0xFA
HDR_STATUS  = 0xF5

ROW_TRANSFERS     = 97
ADDRESS_TRANSFERS = 3
STATUS_TRANSFERS  = 9

STATUS_PENDING_MAX = 7


# ============================================================================
# Packets
# ============================================================================

def row_packet(row_index, block, row):
    """The 97 transfers of one row of a block (row None = not written)."""
    if row is None:
        flags = (block.sequence << 4) | (1 << 3) | (block.ident << 2)
        out = [(row_index << 8) | flags, 0xFF00, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]
        return out + [0] * (ROW_TRANSFERS - 6)
    flags = (block.sequence << 4) | (block.ident << 2) | (row.ied_error << 1) | row.pi_error
    out = [(row_index << 8) | flags, row.erasure_count << 8]
    positions = row.positions
    for k in range(0, 8, 2):
        out.append((positions[k] << 8) | positions[k + 1])
    data = row.data
    for k in range(0, framebuf.ROW_BYTES, 2):
        out.append((data[k] << 8) | data[k + 1])
    return out


def address_packet(event):
    address = event["address"]
    return [(HDR_ADDRESS << 8) | event["aflags"], address >> 8, ((address & 0xFF) << 8) | event["aux"]]


def status_packet(words):
    return [HDR_STATUS << 8] + list(words)


# ============================================================================
# Scheduling
# ============================================================================

class HostTiming:
    """Packet durations in fe words, gap and read start included.

    A row packet is 97 transfers plus the idle gap on clk_div (18.866 ns),
    which is about 99 fe words of 19.1 ns.
    """

    def __init__(self, row_words=99, address_words=4, status_words=10):
        self.row_words = row_words
        self.address_words = address_words
        self.status_words = status_words


class HostLink:
    """One packet at a time, status before address before rows."""

    def __init__(self, buffer, timing=None):
        self.buffer = buffer
        self.timing = timing or HostTiming()
        self.rows = []
        self.addresses = []
        self.statuses = []
        self.status_requests = 0
        self.drain_row = 0
        self.finish = None
        self.reset(0)

    def reset(self, now):
        """Host link soft reset: the block in drain is given up (EMPTY).

        A block is in drain from its row 0 packet on. FULL blocks that have
        sent no row keep their order, and pending STATUS requests are
        answered after the release.
        """
        if self.buffer.ready and (self.drain_row or self.finish is not None):
            self.buffer.drained(now, self.buffer.ready[0])
        self.busy_until = now
        self.address = None
        self.drain_row = 0
        self.finish = None

    def request_status(self):
        self.status_requests = min(self.status_requests + 1, STATUS_PENDING_MAX)

    def address_event(self, event):
        self.address = event

    def tick(self, now, pause, snapshot):
        if now < self.busy_until:
            return
        if self.finish is not None:
            self.buffer.drained(self.busy_until, self.finish)
            self.finish = None

        if self.status_requests:
            self.status_requests -= 1
            self.statuses.append((now, status_packet(snapshot())))
            self.busy_until = now + self.timing.status_words
        elif self.address is not None:
            self.addresses.append((now, address_packet(self.address)))
            self.address = None
            self.busy_until = now + self.timing.address_words
        elif not pause and self.buffer.ready:
            block = self.buffer.blocks[self.buffer.ready[0]]
            row = self.drain_row
            self.rows.append((now, row_packet(row, block, block.rows[row])))
            self.busy_until = now + self.timing.row_words
            self.drain_row += 1
            if self.drain_row == framebuf.BLOCK_ROWS:
                self.drain_row = 0
                self.finish = block.ident
