# ============================================================================
# gf256.py   GF(2^8) arithmetic, IED and PI Reed-Solomon codes
# ============================================================================

# Field x^8+x^4+x^3+x^2+1, alpha = 0x02
PRIMITIVE = 0x11D

ROW_BYTES  = 182
PI_PARITY  = 10
PI_DATA    = ROW_BYTES - PI_PARITY
IED_PARITY = 2


# ============================================================================
# Field tables
# ============================================================================

EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(j):
    return EXP[j % 255]


# ============================================================================
# Polynomials (highest power first)
# ============================================================================

def poly_mul(p, q):
    out = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] ^= mul(a, b)
    return out


def generator(count):
    """Product of (x + alpha^j) for j = 0 .. count-1."""
    g = [1]
    for j in range(count):
        g = poly_mul(g, [1, power(j)])
    return g


def remainder(message, g):
    """Parity bytes: message(x) * x^deg(g) mod g(x)."""
    degree = len(g) - 1
    work = list(message) + [0] * degree
    for i in range(len(message)):
        factor = work[i]
        if factor:
            for j in range(1, len(g)):
                work[i + j] ^= mul(g[j], factor)
    return work[len(message):]


def syndromes(codeword, count):
    """S_j = r(alpha^j), j = 0 .. count-1, byte 0 is the highest power."""
    out = []
    for j in range(count):
        x = power(j)
        s = 0
        for value in codeword:
            s = mul(s, x) ^ value
        out.append(s)
    return out


# ============================================================================
# Data ID error detection and PI rows
# ============================================================================

IED_GENERATOR = generator(IED_PARITY)
PI_GENERATOR  = generator(PI_PARITY)
PI_TABLES     = [[mul(value, power(j)) for value in range(256)] for j in range(PI_PARITY)]


def ied(id_bytes):
    """Two IED bytes for the four Data ID bytes."""
    return remainder(id_bytes, IED_GENERATOR)


def ied_good(six_bytes):
    return not any(syndromes(six_bytes, IED_PARITY))


def pi_row(data_bytes):
    """Append the 10 PI parity bytes to 172 data bytes."""
    if len(data_bytes) != PI_DATA:
        raise ValueError("a PI row needs 172 data bytes")
    return list(data_bytes) + remainder(data_bytes, PI_GENERATOR)


class PiSyndromes:
    """Running syndromes of one row, one byte at a time (Horner form)."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.value = [0] * PI_PARITY

    def update(self, byte):
        self.value = [table[s] ^ byte for s, table in zip(self.value, PI_TABLES)]

    def error(self):
        return any(self.value)
