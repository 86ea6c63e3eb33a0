# ============================================================================
# wobble.py   Bit-exact model of the wobble channel
# ============================================================================
"""Bit-exact model of ``wobble_channel`` and the wobble test signals.

The model runs the register pipeline of the RTL step by step. One call of
``WobbleChannel.sample`` is one input sample: its step A (``step = 1``,
``sample_valid = 1``) and the step B that follows (``sample_valid = 0``).
Every register of the channel is written on one kind of step only, and the
configuration inputs are read on step A only, so the results depend on the
sample sequence alone. Below, Phi(n) is the phase register after step A of
sample n, and a value "of sample s" is the one present at step A of s.

Sample-level recurrence (T taps, shifts arithmetic, sat = saturation)::

    y[n]   = sat12((sum_k c[k]*(x[n-k] + x[n-T+1+k]) + 512) >> 10)
    th[n]  = Phi(n+1), the phase that sample n is mixed with
    I[n]   = (y[n] * SINE[th[n] >> 16]) >> 7
    Q[n]   = (y[n] * SINE[((th[n] >> 16) + 64) % 256]) >> 7
    last   : sample n ends its wobble when bit 23 falls from th[n] to th[n+1]
    AI, AQ : running sums over the wobble, saturated to 16 bits at each add
    e[n]   = 0 unless n is last; then sat16(-(AQ + Q[n])) if sat16(AI + I[n]) < 0
             else sat16(AQ + Q[n])
    P[n]   = ((e[n] << 12) >> kp) mod 2**24
    z[n+1] = clamp(z[n] + ((e[n] << 12) >> ki), +-L),  L = min(F >> 6, 131071)
    th[n]  = th[n-1] + F + P[n-3] + z[n-2] + 2**23 * flip[n-3]   (mod 2**24)

c[k] are the coefficients of sample n+1, F in th[n] is that of sample n+1,
and kp, ki and L for e[n] are those of sample n+3. flip[n] is 1 when the
wobble ending with sample n brings the polarity count to -16. The symbol of
a wobble that ends with sample n is decided at step B of sample n+3, and a
word completed by it raises ``addr_event`` in the cycle after step B of
sample n+4. ``sample`` returns that event from the call of sample n+4.
"""

import math
import random

# ============================================================================
# Sizes and defaults
# ============================================================================

FIR_TAPS      = 16
COEF_SLOTS    = 12
COEF_BITS     = 12
FIR_SHIFT     = 10
Y_BITS        = 12
SINE_AMPL     = 127
MIX_SHIFT     = 7
LOOP_SHIFT    = 12
INTEG_LIMIT   = 131071
PHASE_BITS    = 24
WOBBLE_BITS   = 16
POLARITY_MIN  = -16
POLARITY_MAX  = 15

PLUS_R_FREQ   = 0x400000
MINUS_R_FREQ  = 0x0B02C1
DEFAULT_KP    = 3
DEFAULT_KI    = 11
DEFAULT_LOOP  = (DEFAULT_KI << 4) | DEFAULT_KP

UNIT_WOBBLES  = 93
WORD_UNITS    = 52
FRAME_WOBBLES = 8
WORD_BITS     = 51
CHECKED_BITS  = 48
UNIT_MISSES   = 4
FRAME_MISSES  = 4
WORD_MISSES   = 3
FLY_VALID_MAX = 8

# Wobble polarity patterns of an ADIP unit, oldest wobble in bit 7, 1 = inverted
ADIP_SYNC     = 0b11110000
ADIP_DATA0    = 0b10000011
ADIP_DATA1    = 0b10001100
PLUS_R_SPW    = 4
MINUS_R_SPW   = 23.25


# ============================================================================
# Tables and coefficients
# ============================================================================

def sine_table():
    """Return the 256-entry NCO sine table, round(127*sin(2*pi*k/256))."""
    return [int(round(SINE_AMPL * math.sin(2.0 * math.pi * k / 256.0))) for k in range(256)]


def _centred(pairs, taps):
    """Place the pair coefficients next to the centre, outermost first."""
    half = taps // 2
    coef = [0] * COEF_SLOTS
    for i, value in enumerate(reversed(pairs)):
        coef[half - 1 - i] = value
    return coef


def default_coefficients(taps=FIR_TAPS):
    """Return the 12 reset coefficients (+R ADIP), c[k] for k < taps/2, rest 0.

    Only the four pairs nearest the centre are used, so the impulse response
    spans 8 samples (two wobbles) and an inversion of one wobble is not
    smeared over its neighbours. The weights 1 2 3 4 4 3 2 1 follow the
    wobble's sign pattern, which gives a zero at DC (and, as for every
    symmetric filter of even length, at half the sample rate) and a gain of
    1.77 at a quarter of the sample rate.
    """
    return _centred([128, -256, -384, 512], taps)


def minus_r_coefficients(taps=FIR_TAPS):
    """Return the 12 recommended coefficients for -R (23.25 samples a wobble).

    A Hamming-windowed cosine at the wobble frequency with its mean removed,
    scaled to a gain of 1.5 at the wobble frequency. The centre pair takes
    the rounding remainder so that the gain at DC is exactly zero.
    """
    half = taps // 2
    freq = 1.0 / MINUS_R_SPW
    centre = (taps - 1) / 2.0
    raw = []
    for k in range(half):
        d = centre - k
        window = 0.54 + 0.46 * math.cos(math.pi * d / (centre + 1.0))
        raw.append(window * math.cos(2.0 * math.pi * freq * d))
    mean = sum(raw) / half
    shaped = [r - mean for r in raw]
    gain = sum(2.0 * shaped[k] * math.cos(2.0 * math.pi * freq * (centre - k)) for k in range(half))
    scale = 1.5 * (1 << FIR_SHIFT) / gain
    coef = [int(round(value * scale)) for value in shaped]
    coef[half - 1] -= sum(coef)
    return coef + [0] * (COEF_SLOTS - half)


# ============================================================================
# Fixed-point helpers
# ============================================================================

def _sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def _wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def _signed12(value):
    return _wrap_signed(value, COEF_BITS)


def _crc_step(crc, bit):
    feedback = ((crc >> 15) & 1) ^ bit
    crc = (crc << 1) & 0xFFFF
    if feedback:
        crc ^= 0x1021
    return crc


def crc16(bits):
    """CRC-16/CCITT (0x1021, init 0xFFFF) of a bit list, first bit first."""
    crc = 0xFFFF
    for bit in bits:
        crc = _crc_step(crc, bit)
    return crc


def address_word_bits(address, aux, corrupt=False):
    """Return the 51 bits of an address word, first received first."""
    data = ((address & 0xFFFFFF) << 8) | (aux & 0xFF)
    bits = [(data >> (31 - i)) & 1 for i in range(32)]
    crc = crc16(bits)
    if corrupt:
        crc ^= 0x0001
    bits += [(crc >> (15 - i)) & 1 for i in range(16)]
    bits += [0, 0, 0]
    return bits


# ============================================================================
# Test signals
# ============================================================================

def _noise_source(noise, seed):
    rng = random.Random(seed)
    if noise <= 0:
        return lambda: 0.0
    return lambda: rng.gauss(0.0, noise)


def _clip8(value):
    value = int(math.floor(value + 0.5))
    return max(-128, min(127, value))


def synth_plus_r(n_samples, first_address, aux=0, amplitude=100, noise=0, seed=0,
                 corrupt_words=(), phase=0.0, freq_error=0.0):
    """Return (wob, lpp) for a +R disc, 4 samples a wobble.

    Sample n has wobble phase psi = 2*pi*n*(1+freq_error)/4 + phase. Wobble
    w = floor(psi/(2*pi)) starts at the rising zero crossing of
    amplitude*sin(psi) and is inverted where its ADIP unit says so. Wobble 0
    is wobble 0 of unit 0 (the sync unit) of the word carrying first_address,
    and the address rises by one each word. Words whose index (0 = first) is
    in corrupt_words get a wrong check code. noise is the standard deviation
    of Gaussian noise in LSB. lpp is all zero.
    """
    corrupt = set(corrupt_words)
    gauss = _noise_source(noise, seed)
    words = {}
    wob = []
    step = 2.0 * math.pi * (1.0 + freq_error) / PLUS_R_SPW
    for n in range(n_samples):
        psi = n * step + phase
        w = int(math.floor(psi / (2.0 * math.pi)))
        inverted = False
        if w >= 0:
            word = w // (UNIT_WOBBLES * WORD_UNITS)
            unit = (w // UNIT_WOBBLES) % WORD_UNITS
            position = w % UNIT_WOBBLES
            if position < 8:
                if unit == 0:
                    pattern = ADIP_SYNC
                else:
                    if word not in words:
                        words[word] = address_word_bits(first_address + word, aux, word in corrupt)
                    pattern = ADIP_DATA1 if words[word][unit - 1] else ADIP_DATA0
                inverted = bool((pattern >> (7 - position)) & 1)
        value = amplitude * math.sin(psi)
        if inverted:
            value = -value
        wob.append(_clip8(value + gauss()))
    return wob, [0] * n_samples


def synth_minus_r(n_samples, first_address, aux=0, amplitude=100, noise=0, seed=0,
                  corrupt_words=(), phase=0.0, freq_error=0.0):
    """Return (wob, lpp) for a -R disc, 23.25 samples a wobble.

    Sample n has wobble phase psi = 2*pi*n*(1+freq_error)/23.25 + phase and
    wob = amplitude*sin(psi) plus Gaussian noise of standard deviation noise.
    Wobble w = floor(psi/(2*pi)); frame w//8 of word w//416 carries the
    pre-pit bits b2 b1 b0 at wobbles 0, 1, 2 (111 sync in frame 0, 10b for
    data bit b in frame 1..51). A pre-pit sets lpp on the one sample whose
    phase passes the wobble's crest (psi mod 2*pi in [pi/2, pi/2 + step)).
    """
    corrupt = set(corrupt_words)
    gauss = _noise_source(noise, seed)
    words = {}
    wob = []
    lpp = []
    step = 2.0 * math.pi * (1.0 + freq_error) / MINUS_R_SPW
    for n in range(n_samples):
        psi = n * step + phase
        w = int(math.floor(psi / (2.0 * math.pi)))
        within = psi - 2.0 * math.pi * w
        pit = 0
        if w >= 0 and math.pi / 2.0 <= within < math.pi / 2.0 + step:
            word = w // (FRAME_WOBBLES * WORD_UNITS)
            frame = (w // FRAME_WOBBLES) % WORD_UNITS
            position = w % FRAME_WOBBLES
            if frame == 0:
                bits = (1, 1, 1)
            else:
                if word not in words:
                    words[word] = address_word_bits(first_address + word, aux, word in corrupt)
                bits = (1, 0, words[word][frame - 1])
            if position < 3:
                pit = bits[position]
        wob.append(_clip8(amplitude * math.sin(psi) + gauss()))
        lpp.append(pit)
    return wob, lpp


# ============================================================================
# Channel model
# ============================================================================

class WobbleChannel:
    """Step-exact model of wobble_channel from reset.

    WobbleChannel(taps, coef, nco_freq, kp_shift, ki_shift, disc_minus_r)
    takes the configuration present at the first sample (coef: 12 signed
    ints, None for default_coefficients(taps)). sample(wob, lpp) runs the
    two steps of one sample and returns None, or the event whose
    ``addr_event`` pulse follows the step B of this sample: a dict with the
    keys sample (index of this sample, 0 = the first after reset), address,
    aux, aflags, fly_count, valid, disc_minus_r, predicted and check_good.
    The outputs address, aux and aflags hold these values until the next
    event. set_config(...) is a configuration write that reaches the ports
    after step A of the current sample and no later than step A of the
    next one; arguments left at None keep their value.
    """

    def __init__(self, taps=FIR_TAPS, coef=None, nco_freq=PLUS_R_FREQ, kp_shift=DEFAULT_KP,
                 ki_shift=DEFAULT_KI, disc_minus_r=0):
        if taps % 2 or not 12 <= taps <= 24:
            raise ValueError("taps must be even, 12..24")
        self.taps = taps
        self.half = taps // 2
        self.sine = sine_table()
        self.coef = [0] * COEF_SLOTS
        self.nco_freq = 0
        self.kp_shift = 0
        self.ki_shift = 0
        self.disc_minus_r = 0
        self.set_config(coef if coef is not None else default_coefficients(taps),
                        nco_freq, kp_shift, ki_shift, disc_minus_r)
        self.index = 0
        self._reset_state()

    def set_config(self, coef=None, nco_freq=None, kp_shift=None, ki_shift=None, disc_minus_r=None):
        """Change the configuration inputs from the next sample on."""
        if coef is not None:
            if len(coef) != COEF_SLOTS:
                raise ValueError("coef needs 12 values")
            self.coef = [_signed12(c) for c in coef]
        if nco_freq is not None:
            self.nco_freq = nco_freq & 0xFFFFFF
        if kp_shift is not None:
            self.kp_shift = kp_shift & 15
        if ki_shift is not None:
            self.ki_shift = ki_shift & 15
        if disc_minus_r is not None:
            self.disc_minus_r = disc_minus_r & 1

    def _reset_state(self):
        taps = self.taps
        half = self.half
        # step A registers
        self.line = [0] * taps
        self.pit_line = [0] * taps
        self.product = [0] * half
        self.pit_product = 0
        self.y = 0
        self.pit_y = 0
        self.error = 0
        self.kp = 0
        self.ki = 0
        self.limit = 0
        self.minus_r = 0
        self.phase = 0
        self.phase_wrap = 0
        self.wobble_sum = 0
        self.wobble_q = 0
        self.wobble_pit = 0
        self.done_sum = 0
        self.done_pit = 0
        self.wobble_done = 0
        self.word_sync = 0
        self.word_index = 0
        self.word_misses = 0
        self.shift = 0
        self.crc = 0xFFFF
        self.word_done = 0
        # step B registers
        self.pair = [0] * half
        self.pit_pair = 0
        self.total = 0
        self.pit_total = 0
        self.mix_i = 0
        self.mix_q = 0
        self.mix_last = 0
        self.mix_pit = 0
        self.proportional = 0
        self.integ = 0
        self.sin = self.sine[0]
        self.cos = self.sine[64]
        self.polarity = 0
        self.flip = 0
        self.plus_hist = 0
        self.plus_locked = 0
        self.plus_wobble = 0
        self.plus_misses = 0
        self.sum_sync = 0
        self.sum_data = 0
        self.minus_hist = 0
        self.minus_locked = 0
        self.minus_wobble = 0
        self.minus_misses = 0
        self.sym_valid = 0
        self.sym_sync = 0
        self.sym_bit = 0
        self.sym_locked = 0
        self.address = 0
        self.aux = 0
        self.fly_count = 15
        self.predicted = 0
        self.check_good = 0
        self.out_minus_r = 0

    # ------------------------------------------------------------------ step A
    def _step_a(self, wob, lpp):
        taps = self.taps
        half = self.half

        # multiply
        self.product = [self.pair[k] * self.coef[k] for k in range(half)]
        self.pit_product = self.pit_pair

        # FIR output
        self.y = _sat((self.total + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT, Y_BITS)
        self.pit_y = self.pit_total

        # wobble integration and phase detector
        sum_i = _sat(self.wobble_sum + self.mix_i, WOBBLE_BITS)
        sum_q = _sat(self.wobble_q + self.mix_q, WOBBLE_BITS)
        pit = self.wobble_pit | self.mix_pit
        if self.mix_last:
            self.error = _sat(-(self.wobble_q + self.mix_q), WOBBLE_BITS) if sum_i < 0 else sum_q
            self.done_sum = sum_i
            self.done_pit = pit
            self.wobble_sum = 0
            self.wobble_q = 0
            self.wobble_pit = 0
        else:
            self.error = 0
            self.wobble_sum = sum_i
            self.wobble_q = sum_q
            self.wobble_pit = pit
        self.wobble_done = self.mix_last

        # phase accumulator
        increment = self.nco_freq + self.proportional + self.integ + (self.flip << 23)
        phase = (self.phase + increment) & 0xFFFFFF
        self.phase_wrap = (self.phase >> 23) & ~(phase >> 23) & 1
        self.phase = phase

        # word assembly
        self._assemble()

        # configuration used on step B
        self.kp = self.kp_shift
        self.ki = self.ki_shift
        self.limit = min(self.nco_freq >> 6, INTEG_LIMIT)
        self.minus_r = self.disc_minus_r

        # delay line
        self.line = [wob] + self.line[:taps - 1]
        self.pit_line = [lpp] + self.pit_line[:taps - 1]

    def _assemble(self):
        self.word_done = 0
        if not self.sym_locked:
            self.word_sync = 0
            self.word_index = 0
            self.word_misses = 0
            return
        if not self.sym_valid:
            return
        if self.sym_sync:
            self.word_sync = 1
            self.word_index = 1
            self.word_misses = 0
            self.shift = 0
            self.crc = 0xFFFF
            return
        if not self.word_sync:
            return
        if self.word_index == 0:
            if self.word_misses == WORD_MISSES - 1:
                self.word_sync = 0
                self.word_misses = 0
            else:
                self.word_misses += 1
                self.word_index = 1
                self.shift = 0
                self.crc = 0xFFFF
            return
        if self.word_index <= CHECKED_BITS:
            self.shift = ((self.shift << 1) | self.sym_bit) & ((1 << CHECKED_BITS) - 1)
            self.crc = _crc_step(self.crc, self.sym_bit)
        if self.word_index == WORD_BITS:
            self.word_done = 1
            self.word_index = 0
        else:
            self.word_index += 1

    # ------------------------------------------------------------------ step B
    def _step_b(self):
        taps = self.taps
        half = self.half
        event = None

        # pre-adder
        line = self.line
        self.pair = [line[k] + line[taps - 1 - k] for k in range(half)]
        pit_pair = self.pit_line[half]

        # product sum
        total = sum(self.product)
        pit_total = self.pit_product

        # mixer
        mix_i = (self.y * self.sin) >> MIX_SHIFT
        mix_q = (self.y * self.cos) >> MIX_SHIFT
        mix_last = self.phase_wrap
        mix_pit = self.pit_y

        # loop filter
        scaled = self.error << LOOP_SHIFT
        proportional = _wrap_signed(scaled >> self.kp, PHASE_BITS)
        integ = max(-self.limit, min(self.limit, self.integ + (scaled >> self.ki)))

        # sine lookup
        index = self.phase >> 16
        sin = self.sine[index]
        cos = self.sine[(index + 64) & 255]

        # symbol decision
        self._symbols()

        # address check
        if self.word_done:
            event = self._check()

        self.pit_pair = pit_pair
        self.total = total
        self.pit_total = pit_total
        self.mix_i = mix_i
        self.mix_q = mix_q
        self.mix_last = mix_last
        self.mix_pit = mix_pit
        self.proportional = proportional
        self.integ = integ
        self.sin = sin
        self.cos = cos
        return event

    def _symbols(self):
        self.sym_valid = 0
        self.flip = 0
        minus_r = self.minus_r
        if not self.wobble_done:
            self._clear_idle(minus_r)
            return
        value = self.done_sum
        inverted = 1 if value < 0 else 0

        # polarity of the lock
        polarity = self.polarity + (-1 if inverted else 1)
        if polarity > POLARITY_MAX:
            polarity = POLARITY_MAX
        if polarity == POLARITY_MIN:
            self.flip = 1
            polarity = 0
        self.polarity = polarity

        if minus_r:
            self._plus_clear()
            self._minus_wobble(self.done_pit)
        else:
            self._minus_clear()
            self._plus_wobble(value, inverted)

    def _clear_idle(self, minus_r):
        if minus_r:
            self._plus_clear()
        else:
            self._minus_clear()

    def _plus_clear(self):
        self.plus_hist = 0
        self.plus_locked = 0
        self.plus_wobble = 0
        self.plus_misses = 0
        self.sum_sync = 0
        self.sum_data = 0
        self.sym_locked = self.minus_locked

    def _minus_clear(self):
        self.minus_hist = 0
        self.minus_locked = 0
        self.minus_wobble = 0
        self.minus_misses = 0
        self.sym_locked = self.plus_locked

    def _emit(self, sync, bit):
        self.sym_valid = 1
        self.sym_sync = sync
        self.sym_bit = bit

    def _plus_wobble(self, value, inverted):
        hist = ((self.plus_hist << 1) | inverted) & 0x3FF
        self.plus_hist = hist
        if not self.plus_locked:
            if hist & 0x1FF == ADIP_SYNC:
                self._plus_lock(1, 0)
            elif hist & 0x1FF == ADIP_DATA0:
                self._plus_lock(0, 0)
            elif hist & 0x1FF == ADIP_DATA1:
                self._plus_lock(0, 1)
            self.sym_locked = self.plus_locked
            return
        position = self.plus_wobble
        self.plus_wobble = 0 if position == UNIT_WOBBLES - 1 else position + 1
        if position == 0:
            self.sum_sync = 0
            self.sum_data = 0
        elif position <= 3:
            self.sum_sync += value
        elif position <= 5:
            self.sum_data += value
        elif position == 6:
            self.sum_data -= value
        elif position == 7:
            data = self.sum_data - value
            sync = 1 if self.sum_sync < 0 else 0
            bit = 1 if data < 0 else 0
            pattern = ADIP_SYNC if sync else (ADIP_DATA1 if bit else ADIP_DATA0)
            distance = bin((hist & 0xFF) ^ pattern).count("1")
            wobble_0, wobble_92, wobble_91 = (hist >> 7) & 1, (hist >> 8) & 1, (hist >> 9) & 1
            edge = wobble_0 or (distance == 1 and not wobble_91)
            if edge and not wobble_92 and distance <= 2:
                self.plus_misses = 0
                self._emit(sync, bit)
            elif self.plus_misses == UNIT_MISSES - 1:
                self.plus_misses = 0
                self.plus_locked = 0
            else:
                self.plus_misses += 1
                self._emit(sync, bit)
        self.sym_locked = self.plus_locked

    def _plus_lock(self, sync, bit):
        self.plus_locked = 1
        self.plus_wobble = 8
        self.plus_misses = UNIT_MISSES - 1
        self._emit(sync, bit)

    def _minus_wobble(self, pit):
        hist = ((self.minus_hist << 1) | pit) & 0xFF
        self.minus_hist = hist
        match = (hist >> 7) & 1 and not hist & 0x1F and (hist >> 5) & 3 != 2
        sync = (hist >> 6) & (hist >> 5) & 1
        bit = (hist >> 5) & 1
        if not self.minus_locked:
            if match:
                self.minus_locked = 1
                self.minus_wobble = 0
                self.minus_misses = FRAME_MISSES - 1
                self._emit(sync, bit)
            self.sym_locked = self.minus_locked
            return
        position = self.minus_wobble
        self.minus_wobble = (position + 1) & 7
        if position == FRAME_WOBBLES - 1:
            if match:
                self.minus_misses = 0
                self._emit(sync, bit)
            elif self.minus_misses == FRAME_MISSES - 1:
                self.minus_misses = 0
                self.minus_locked = 0
            else:
                self.minus_misses += 1
                self._emit(sync, bit)
        self.sym_locked = self.minus_locked

    def _check(self):
        address = (self.shift >> 24) & 0xFFFFFF
        aux = (self.shift >> 16) & 0xFF
        good = 1 if self.crc == 0 else 0
        valid_before = self.fly_count <= FLY_VALID_MAX
        fly = min(self.fly_count + 1, 15)
        if good:
            self.address = address
            self.aux = aux
            self.fly_count = 0
            self.predicted = 0
        elif valid_before:
            self.address = (self.address + 1) & 0xFFFFFF
            self.fly_count = fly
            self.predicted = 1
        else:
            self.address = address
            self.aux = aux
            self.fly_count = fly
            self.predicted = 0
        self.check_good = good
        self.out_minus_r = self.minus_r
        valid = 1 if self.fly_count <= FLY_VALID_MAX else 0
        aflags = (self.fly_count << 4) | (valid << 3) | (self.out_minus_r << 2) \
            | (self.predicted << 1) | good
        return {
            "sample": self.index,
            "address": self.address,
            "aux": self.aux,
            "aflags": aflags,
            "fly_count": self.fly_count,
            "valid": valid,
            "disc_minus_r": self.out_minus_r,
            "predicted": self.predicted,
            "check_good": good,
        }

    # ---------------------------------------------------------------- interface
    def sample(self, wob, lpp=0):
        """Run one sample (steps A and B); return the event dict or None."""
        if not -128 <= wob <= 127:
            raise ValueError("wob must be -128..127")
        self._step_a(wob, 1 if lpp else 0)
        event = self._step_b()
        self.index += 1
        return event

    def run(self, wob, lpp):
        """Feed whole sample lists; return the list of events."""
        events = []
        for value, pit in zip(wob, lpp):
            event = self.sample(value, pit)
            if event is not None:
                events.append(event)
        return events
