# ============================================================================
# commands.py   Command packets, CRC-4 and configuration registers
# ============================================================================

import wobble

OP_WRITE  = 0x1
OP_STATUS = 0x2
OP_RESET  = 0x3
OP_BIST   = 0x4

REG_CTRL   = 0x0
REG_NCO_HI = 0x1
REG_NCO_LO = 0x2
REG_LOOP   = 0x3
REG_COEF0  = 0x4
COEF_SLOTS = 12

CRC_POLY   = 0x3


def crc4(nibbles):
    """CRC-4, x^4 + x + 1, initial value 0, each nibble msb first."""
    crc = 0
    for nibble in nibbles:
        for i in (3, 2, 1, 0):
            feedback = ((crc >> 3) ^ (nibble >> i)) & 1
            crc = (crc << 1) & 0xF
            if feedback:
                crc ^= CRC_POLY
    return crc


def packet(opcode, address=0, data=0, check=None):
    """The six nibbles N0..N5 of a command; check overrides the CRC."""
    nibbles = [opcode & 0xF, address & 0xF, (data >> 8) & 0xF, (data >> 4) & 0xF, data & 0xF]
    nibbles.append(crc4(nibbles) if check is None else check & 0xF)
    return nibbles


def write(address, data):
    return packet(OP_WRITE, address, data)


def status():
    return packet(OP_STATUS)


def soft_reset(decode, host):
    return packet(OP_RESET, 0, (int(host) << 1) | int(decode))


def bist():
    return packet(OP_BIST)


def line(word_index, nibbles):
    """One line of a .cmd.hex file: {word_index[23:0], N0..N5}."""
    return "%06x%s" % (word_index, "".join("%x" % n for n in nibbles))


def decode(nibbles):
    """Return (kind, address, data): kind is write/status/reset/bist/bad."""
    if crc4(nibbles[:5]) != nibbles[5]:
        return ("bad", 0, 0)
    data = (nibbles[2] << 8) | (nibbles[3] << 4) | nibbles[4]
    kinds = {OP_WRITE: "write", OP_STATUS: "status", OP_RESET: "reset", OP_BIST: "bist"}
    if nibbles[0] not in kinds:
        return ("bad", 0, 0)
    return (kinds[nibbles[0]], nibbles[1], data)


class ConfigRegisters:
    """Configuration registers with their reset values."""

    def __init__(self, taps=wobble.FIR_TAPS):
        self.taps = taps
        self.tolerance = 1
        self.disc_minus_r = 0
        self.pause = 0
        self.nco_freq = wobble.PLUS_R_FREQ
        self.kp_shift = wobble.DEFAULT_KP
        self.ki_shift = wobble.DEFAULT_KI
        self.coef = list(wobble.default_coefficients(taps))

    def write(self, address, data):
        if address == REG_CTRL:
            self.tolerance = data & 3
            self.disc_minus_r = (data >> 2) & 1
            self.pause = (data >> 3) & 1
        elif address == REG_NCO_HI:
            self.nco_freq = (data << 12) | (self.nco_freq & 0xFFF)
        elif address == REG_NCO_LO:
            self.nco_freq = (self.nco_freq & 0xFFF000) | data
        elif address == REG_LOOP:
            self.kp_shift = data & 15
            self.ki_shift = (data >> 4) & 15
        else:
            k = address - REG_COEF0
            value = data - 0x1000 if data & 0x800 else data
            self.coef[k] = value if k < self.taps // 2 else 0

    def wobble_config(self):
        return dict(coef=list(self.coef), nco_freq=self.nco_freq, kp_shift=self.kp_shift,
                    ki_shift=self.ki_shift, disc_minus_r=self.disc_minus_r)
