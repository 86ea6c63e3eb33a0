# ============================================================================
# core.py   Decoder core model on the fe word time base
# ============================================================================

import channel
import commands
import efm
import framebuf
import host
import wobble

# A command acts about 14 fe words after its word index: 6 nibbles of
# 40 ns, the request synchronizer and the check in the core.
CMD_LATENCY = 14

# March C- over 1024 words in 10 passes plus the port changes, in fe words
BIST_WORDS = (10 * 1024 + 16) * 9433 // 19100 + 1


class Timing:
    def __init__(self, cmd_latency=CMD_LATENCY, row_words=99, address_words=4, status_words=10,
                 bist_words=BIST_WORDS):
        self.cmd_latency = cmd_latency
        self.host = host.HostTiming(row_words, address_words, status_words)
        self.bist_words = bist_words


class Result:
    def __init__(self, rows, addresses, statuses, end, log, sync_missed):
        self.rows = rows
        self.addresses = addresses
        self.statuses = statuses
        self.end = end
        self.log = log
        self.sync_missed = sync_missed


class CoreModel:
    """efmd_core from the fe words and command packets to the host packets.

    Time is the fe word index. Decoding of a word and its packets happen at
    that index; commands act cmd_latency words after their index.
    """

    def __init__(self, code=None, timing=None):
        self.code = code or efm.Code()
        self.timing = timing or Timing()
        self.config = commands.ConfigRegisters()
        self.buffer = framebuf.FrameBuffer()
        self.host = host.HostLink(self.buffer, self.timing.host)
        self.decode_soft = 0
        self.host_soft = 0
        self.decode_request = 0
        self.host_request = 0
        self.bad_flag = 0
        self.bad_count = 0
        self.good_count = 0
        self.bist_running = 0
        self.bist_end = None
        self.bist_done = 0
        self.bist_refused = 0
        self.log = []
        self._reset_decode()

    def _reset_decode(self):
        self.sync = channel.SyncSearch(self.code.sync, self.code.sync_tail_bits, self.config.tolerance)
        self.decoder = channel.EfmDecoder(self.code)
        self.wobble = wobble.WobbleChannel(**self.config.wobble_config())
        self.buffer.reset_writer()

    # ---------------------------------------------------------------- status
    def snapshot(self):
        locked = int(self.sync.locked and not self.decode_soft)
        flags = (self.bist_running << 9) | (self.bad_flag << 8) | (locked << 6) \
            | (self.host_soft << 5) | (self.decode_soft << 4) | (self.bist_refused << 3) | (self.bist_done << 1)
        self.bad_flag = 0
        self.bist_refused = 0
        buffer = self.buffer
        return [flags, 0, buffer.dropped_sectors,
                ((buffer.discarded_blocks & 0xFF) << 8) | (buffer.completed_blocks & 0xFF),
                0, 0, 0, ((self.bad_count & 0xFF) << 8) | (self.good_count & 0xFF)]

    # -------------------------------------------------------------- commands
    def command(self, now, nibbles):
        kind, address, data = commands.decode(nibbles)
        self.log.append((now, kind, address, data))
        if kind == "bad":
            self.bad_flag = 1
            self.bad_count += 1
            return
        self.good_count += 1
        if kind == "write":
            self.config.write(address, data)
            self.sync.tolerance = self.config.tolerance
            self.wobble.set_config(**self.config.wobble_config())
        elif kind == "status":
            self.host.request_status()
        elif kind == "reset":
            self._soft_resets(now, data & 1, (data >> 1) & 1)
        elif kind == "bist":
            if self.bist_running:
                return
            if self.decode_soft and self.host_soft:
                self.bist_running = 1
                self.bist_done = 0
                self.bist_end = now + self.timing.bist_words
                self._apply_resets(now)
            else:
                self.bist_refused = 1

    def _soft_resets(self, now, decode, host_reset):
        self.decode_request = decode
        self.host_request = host_reset
        self._apply_resets(now)

    def _apply_resets(self, now):
        """BIST holds both soft resets; a release waits for its end."""
        decode = self.decode_request or self.bist_running
        host_reset = self.host_request or self.bist_running
        if decode and not self.decode_soft:
            self.buffer.reset_writer()
            self.log.append((now, "decode reset", None, None))
        if not decode and self.decode_soft:
            self._reset_decode()
            self.log.append((now, "decode release", None, None))
        if host_reset and not self.host_soft:
            self.host.reset(now)
        self.decode_soft = decode
        self.host_soft = host_reset

    # ------------------------------------------------------------------- run
    def _bist_end(self, now):
        self.bist_running = 0
        self.bist_done = 1
        for block in self.buffer.blocks:
            block.state = framebuf.EMPTY
        self.buffer.ready.clear()
        self.log.append((now, "bist done", None, None))
        self._apply_resets(now)

    def _decode(self, now, fe_word, words, data_bytes):
        bits = fe_word & 0xFF
        self.sync.step(bits >> 4, words)
        self.sync.step(bits & 0xF, words)
        if words:
            for word, index, frame in words:
                self.decoder.word(word, index, frame, data_bytes)
            words.clear()
            for frame, index, value, erasure in data_bytes:
                self.buffer.byte(now, frame, index, value, erasure)
            data_bytes.clear()

        sample = (fe_word >> 8) & 0xFF
        if sample & 0x80:
            sample -= 0x100
        event = self.wobble.sample(sample, (fe_word >> 16) & 1)
        if event is not None and not self.host_soft:
            self.host.address_event(event)

    def run(self, fe_words, command_list):
        pending = sorted((index + self.timing.cmd_latency, n, nibbles)
                         for n, (index, nibbles) in enumerate(command_list))
        position = 0
        words = []
        data_bytes = []
        for now, fe_word in enumerate(fe_words):
            while position < len(pending) and pending[position][0] <= now:
                self.command(now, pending[position][2])
                position += 1
            if self.bist_running and now >= self.bist_end:
                self._bist_end(now)
            if not self.decode_soft:
                self._decode(now, fe_word, words, data_bytes)
            if not self.host_soft:
                self.host.tick(now, self.config.pause, self.snapshot)

        # the host goes on with what is queued after the last word
        now = len(fe_words)
        host_link = self.host
        while not self.host_soft:
            host_link.tick(now, self.config.pause, self.snapshot)
            waiting = host_link.status_requests or host_link.address is not None or host_link.finish is not None \
                or (self.buffer.ready and not self.config.pause)
            if now >= host_link.busy_until and not waiting:
                break
            now = max(now + 1, host_link.busy_until)
        return Result(host_link.rows, host_link.addresses, host_link.statuses, host_link.busy_until,
                      self.log + self.buffer.log, self.sync.missed)
