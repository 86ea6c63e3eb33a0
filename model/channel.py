# ============================================================================
# channel.py   Sync search, flywheel and EFMPlus decoder models
# ============================================================================

SEARCH = 0
VERIFY = 1
LOCK   = 2

FRAME_STEPS  = 1488 // 4
LAST_WORD    = 92
FIRST_DATA   = 2
FRAMES       = 26
MISS_LIMIT   = 3
WINDOW_MASK  = (1 << 35) - 1
PATTERN_MASK = (1 << 32) - 1


class SyncSearch:
    """Step model of sync_search: four bit offsets a step, one cycle compare.

    The window keeps the newest bit in bit 0, so the pattern that ends at
    offset j of the newest nibble is window[j+31:j] and j = 3 is the
    earliest in time. Words go to out as (word, word_index, frame_index).
    """

    def __init__(self, patterns, tail_bits, tolerance=1):
        self.patterns = list(patterns)
        self.tail_mask = (1 << tail_bits) - 1
        self.head_mask = PATTERN_MASK ^ self.tail_mask
        self.tail = self.patterns[0] & self.tail_mask
        self.tolerance = tolerance
        self.window = 0
        self.steps = 0
        self.state = SEARCH
        self.align = 0
        self.sync_step = 0
        self.misses = 0
        self.missed = 0
        self.frame = 0
        self.known = False

    @property
    def locked(self):
        return self.state == LOCK

    def match(self, bits):
        """Return the lowest matching pattern index, or None."""
        budget = self.tolerance - bin((bits ^ self.tail) & self.tail_mask).count("1")
        if budget < 0:
            return None
        head = bits & self.head_mask
        for index, pattern in enumerate(self.patterns):
            if bin((head ^ pattern) & self.head_mask).count("1") <= budget:
                return index
        return None

    def step(self, nibble, out):
        self.window = ((self.window << 4) | nibble) & WINDOW_MASK
        step = self.steps
        self.steps += 1

        if self.state == SEARCH:
            for j in (3, 2, 1, 0):
                if 32 + j > 4 * self.steps:
                    continue
                index = self.match((self.window >> j) & PATTERN_MASK)
                if index is not None:
                    self.state = VERIFY
                    self.align = j
                    self.misses = 0
                    self.frame = 0
                    self.known = index < 2
                    self._sync_words(step, out)
                    return
            return

        since = step - self.sync_step
        if since == FRAME_STEPS:
            index = self.match((self.window >> self.align) & PATTERN_MASK)
            if index is not None:
                self.state = LOCK
                self.misses = 0
            elif self.state == LOCK:
                self.missed += 1
            if index is None and (self.state == VERIFY or self.misses == MISS_LIMIT - 1):
                self.state = SEARCH
                self.known = False
                return
            if index is None:
                self.misses += 1
            if index is not None and index < 2:
                self.frame = 0
                self.known = True
            else:
                self.frame = (self.frame + 1) % FRAMES
            self._sync_words(step, out)
        elif since % 4 == 0 and self.known and 0 < since < FRAME_STEPS - 4:
            word = (self.window >> self.align) & 0xFFFF
            out.append((word, FIRST_DATA + since // 4 - 1, self.frame))

    def _sync_words(self, step, out):
        self.sync_step = step
        if self.known:
            bits = (self.window >> self.align) & PATTERN_MASK
            out.append((bits >> 16, 0, self.frame))
            out.append((bits & 0xFFFF, 1, self.frame))


class EfmDecoder:
    """Word to byte decoder: the held word is decoded by its successor."""

    def __init__(self, code):
        self.lookup = code.lookup
        self.held = None

    def word(self, word, index, frame, out):
        held = self.held
        self.held = (word, index, frame)
        if held is None:
            return
        held_word, held_index, held_frame = held
        if frame == held_frame and index == held_index + 1:
            follows = True
        else:
            follows = held_index == LAST_WORD and index == 0 and frame == (held_frame + 1) % FRAMES
        if not follows or held_index < FIRST_DATA:
            return
        value = self.lookup[2 * held_word + (((word >> 15) | (word >> 3)) & 1)]
        if value < 0:
            out.append((held_frame, held_index - FIRST_DATA, 0, True))
        else:
            out.append((held_frame, held_index - FIRST_DATA, value, False))
