#!/usr/bin/env python3
# ============================================================================
# smelt_ref.py  Bit-exact reference model of the tile operations
# ============================================================================

import argparse
import sys
from fractions import Fraction
from math import isqrt

# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------

OP_FMADD = 0
OP_FMSUB = 1
OP_FNMSUB = 2
OP_FNMADD = 3
OP_FADD = 4
OP_FSUB = 5
OP_FMUL = 6
OP_FDIV = 7
OP_FSQRT = 8
OP_FMIN = 9
OP_FMAX = 10
OP_FEQ = 11
OP_FLT = 12
OP_FLE = 13
OP_FCVT_W_S = 14
OP_FCVT_WU_S = 15
OP_FCVT_S_W = 16
OP_FCVT_S_WU = 17

OPCODE_NAMES = {
    OP_FMADD:     "fmadd",
    OP_FMSUB:     "fmsub",
    OP_FNMSUB:    "fnmsub",
    OP_FNMADD:    "fnmadd",
    OP_FADD:      "fadd",
    OP_FSUB:      "fsub",
    OP_FMUL:      "fmul",
    OP_FDIV:      "fdiv",
    OP_FSQRT:     "fsqrt",
    OP_FMIN:      "fmin",
    OP_FMAX:      "fmax",
    OP_FEQ:       "feq",
    OP_FLT:       "flt",
    OP_FLE:       "fle",
    OP_FCVT_W_S:  "fcvt.w.s",
    OP_FCVT_WU_S: "fcvt.wu.s",
    OP_FCVT_S_W:  "fcvt.s.w",
    OP_FCVT_S_WU: "fcvt.s.wu",
}

RM_RNE = 0
RM_RTZ = 1
RM_RDN = 2
RM_RUP = 3
RM_RMM = 4

RM_NAMES = {RM_RNE: "rne", RM_RTZ: "rtz", RM_RDN: "rdn", RM_RUP: "rup", RM_RMM: "rmm"}

FLAG_NV = 0x10
FLAG_DZ = 0x08
FLAG_OF = 0x04
FLAG_UF = 0x02
FLAG_NX = 0x01

CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000
MAX_NORMAL = 0x7F7FFFFF
SIGN_BIT = 0x80000000

MIN_NORMAL_VALUE = Fraction(1, 2 ** 126)
OVERFLOW_VALUE = Fraction(2 ** 128)

# ----------------------------------------------------------------------------
# Operand decode
# ----------------------------------------------------------------------------

ZERO = "zero"
FINITE = "finite"
INFINITE = "inf"
QUIET_NAN = "qnan"
SIGNALING_NAN = "snan"


class Operand:
    __slots__ = ("bits", "negative", "kind", "magnitude")

    def __init__(self, bits):
        self.bits = bits
        self.negative = bool(bits & SIGN_BIT)
        exponent = (bits >> 23) & 0xFF
        mantissa = bits & 0x7FFFFF
        self.magnitude = Fraction(0)
        if exponent == 0xFF:
            if mantissa == 0:
                self.kind = INFINITE
            elif mantissa & 0x400000:
                self.kind = QUIET_NAN
            else:
                self.kind = SIGNALING_NAN
        elif exponent == 0 and mantissa == 0:
            self.kind = ZERO
        elif exponent == 0:
            self.kind = FINITE
            self.magnitude = Fraction(mantissa, 2 ** 149)
        else:
            self.kind = FINITE
            self.magnitude = scale(Fraction(mantissa | 0x800000), exponent - 150)

    @property
    def is_nan(self):
        return self.kind in (QUIET_NAN, SIGNALING_NAN)

    @property
    def is_signaling(self):
        return self.kind == SIGNALING_NAN

    @property
    def value(self):
        return -self.magnitude if self.negative else self.magnitude


def scale(value, power):
    if power >= 0:
        return value * (1 << power)
    return value / (1 << -power)


def floor_log2(magnitude):
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    return exponent - 1 if below else exponent


def signed_zero(negative):
    return SIGN_BIT if negative else 0


def signed_inf(negative):
    return POSITIVE_INF | signed_zero(negative)


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_to_integer(magnitude, negative, rm):
    """Round a non-negative rational to an integer magnitude in mode rm."""
    whole, remainder = divmod(magnitude.numerator, magnitude.denominator)
    if remainder == 0:
        return whole
    twice = 2 * remainder
    denominator = magnitude.denominator
    if rm == RM_RNE:
        up = twice > denominator or (twice == denominator and whole & 1)
    elif rm == RM_RTZ:
        up = False
    elif rm == RM_RDN:
        up = negative
    elif rm == RM_RUP:
        up = not negative
    else:
        up = twice >= denominator
    return whole + 1 if up else whole


def round_float(negative, magnitude, rm):
    """Round sign and exact non-zero magnitude to binary32 bits and flags."""
    exponent = floor_log2(magnitude)

    # Tininess is judged on the result rounded with an unbounded exponent.
    unbounded = round_to_integer(scale(magnitude, 23 - exponent), negative, rm)
    tiny = scale(Fraction(unbounded), exponent - 23) < MIN_NORMAL_VALUE

    quantum = max(exponent, -126) - 23
    significand = round_to_integer(scale(magnitude, -quantum), negative, rm)
    rounded = scale(Fraction(significand), quantum)
    inexact = rounded != magnitude

    # Overflow
    if rounded >= OVERFLOW_VALUE:
        toward_zero = (rm == RM_RTZ
                       or (rm == RM_RDN and not negative)
                       or (rm == RM_RUP and negative))
        bits = MAX_NORMAL if toward_zero else POSITIVE_INF
        return bits | signed_zero(negative), FLAG_OF | FLAG_NX

    # Pack
    if significand == 1 << 24:
        significand >>= 1
        quantum += 1
    if significand < 1 << 23:
        bits = significand
    else:
        bits = ((quantum + 150) << 23) | (significand & 0x7FFFFF)
    bits |= signed_zero(negative)

    flags = 0
    if inexact:
        flags |= FLAG_NX
        if tiny:
            flags |= FLAG_UF
    return bits, flags


def round_value(value, rm):
    return round_float(value < 0, abs(value), rm)


# ----------------------------------------------------------------------------
# Fused multiply-add
# ----------------------------------------------------------------------------

def fused_multiply_add(a, b, c, negate_product, negate_addend, rm):
    flags = 0
    if a.is_signaling or b.is_signaling or c.is_signaling:
        flags |= FLAG_NV

    # inf times zero is invalid even with a quiet NaN addend
    product_invalid = ((a.kind == INFINITE and b.kind == ZERO)
                       or (a.kind == ZERO and b.kind == INFINITE))
    if product_invalid:
        return CANONICAL_NAN, FLAG_NV
    if a.is_nan or b.is_nan or c.is_nan:
        return CANONICAL_NAN, flags

    product_negative = a.negative != b.negative
    if negate_product:
        product_negative = not product_negative
    addend_negative = c.negative != negate_addend

    # Infinities
    product_infinite = a.kind == INFINITE or b.kind == INFINITE
    if product_infinite and c.kind == INFINITE and product_negative != addend_negative:
        return CANONICAL_NAN, FLAG_NV
    if product_infinite:
        return signed_inf(product_negative), 0
    if c.kind == INFINITE:
        return signed_inf(addend_negative), 0

    # Exact sum
    product = a.magnitude * b.magnitude
    if product_negative:
        product = -product
    addend = -c.magnitude if addend_negative else c.magnitude
    total = product + addend

    if total == 0:
        if product == 0 and addend == 0 and product_negative == addend_negative:
            return signed_zero(product_negative), 0
        return signed_zero(rm == RM_RDN), 0

    return round_value(total, rm)


# ----------------------------------------------------------------------------
# Divide and square root
# ----------------------------------------------------------------------------

def divide(a, b, rm):
    if a.is_nan or b.is_nan:
        return CANONICAL_NAN, FLAG_NV if (a.is_signaling or b.is_signaling) else 0

    negative = a.negative != b.negative
    if (a.kind == INFINITE and b.kind == INFINITE) or (a.kind == ZERO and b.kind == ZERO):
        return CANONICAL_NAN, FLAG_NV
    if a.kind == INFINITE:
        return signed_inf(negative), 0
    if b.kind == ZERO:
        return signed_inf(negative), FLAG_DZ
    if a.kind == ZERO or b.kind == INFINITE:
        return signed_zero(negative), 0

    return round_float(negative, a.magnitude / b.magnitude, rm)


# Operands are scaled by 4^120 so that every finite input becomes an integer
# whose root has at least 45 bits. A root that is not exact is replaced by
# the midpoint of its unit interval, which rounds the same in every mode.
SQRT_SCALE = 120


def square_root(a, rm):
    if a.is_nan:
        return CANONICAL_NAN, FLAG_NV if a.is_signaling else 0
    if a.kind == ZERO:
        return a.bits, 0
    if a.negative:
        return CANONICAL_NAN, FLAG_NV
    if a.kind == INFINITE:
        return POSITIVE_INF, 0

    scaled = scale(a.magnitude, 2 * SQRT_SCALE)
    radicand = scaled.numerator
    assert scaled.denominator == 1
    root = isqrt(radicand)
    if root * root == radicand:
        exact = Fraction(root, 1 << SQRT_SCALE)
    else:
        exact = Fraction(2 * root + 1, 1 << (SQRT_SCALE + 1))
    return round_float(False, exact, rm)


# ----------------------------------------------------------------------------
# Min, max and compare
# ----------------------------------------------------------------------------

def less_than(a, b):
    if a.kind == INFINITE or b.kind == INFINITE:
        a_key = (-1 if a.negative else 1) if a.kind == INFINITE else 0
        b_key = (-1 if b.negative else 1) if b.kind == INFINITE else 0
        return a_key < b_key
    return a.value < b.value


def equal(a, b):
    if a.kind == INFINITE or b.kind == INFINITE:
        return a.bits == b.bits
    return a.value == b.value


def minimum_maximum(a, b, want_max):
    flags = FLAG_NV if (a.is_signaling or b.is_signaling) else 0
    if a.is_nan and b.is_nan:
        return CANONICAL_NAN, flags
    if a.is_nan:
        return b.bits, flags
    if b.is_nan:
        return a.bits, flags

    # -0 orders below +0
    if a.kind == ZERO and b.kind == ZERO:
        a_below = a.negative and not b.negative
    else:
        a_below = less_than(a, b)
    if want_max:
        return (b.bits if a_below else a.bits), flags
    return (a.bits if a_below else b.bits), flags


def compare(opcode, a, b):
    if a.is_nan or b.is_nan:
        if opcode == OP_FEQ:
            return 0, FLAG_NV if (a.is_signaling or b.is_signaling) else 0
        return 0, FLAG_NV
    if opcode == OP_FEQ:
        return int(equal(a, b)), 0
    if opcode == OP_FLT:
        return int(less_than(a, b)), 0
    return int(less_than(a, b) or equal(a, b)), 0


# ----------------------------------------------------------------------------
# Integer conversion
# ----------------------------------------------------------------------------

def float_to_integer(a, rm, is_signed):
    if is_signed:
        low, high = -(1 << 31), (1 << 31) - 1
    else:
        low, high = 0, (1 << 32) - 1

    if a.is_nan:
        return high & 0xFFFFFFFF, FLAG_NV
    if a.kind == INFINITE:
        return (low if a.negative else high) & 0xFFFFFFFF, FLAG_NV

    integer = round_to_integer(a.magnitude, a.negative, rm)
    if a.negative:
        integer = -integer
    if integer < low:
        return low & 0xFFFFFFFF, FLAG_NV
    if integer > high:
        return high & 0xFFFFFFFF, FLAG_NV
    flags = FLAG_NX if integer != a.value else 0
    return integer & 0xFFFFFFFF, flags


def integer_to_float(bits, rm, is_signed):
    integer = bits
    if is_signed and bits & SIGN_BIT:
        integer = bits - (1 << 32)
    if integer == 0:
        return 0, 0
    return round_value(Fraction(integer), rm)


# ----------------------------------------------------------------------------
# Dispatch
# ----------------------------------------------------------------------------

FMA_SIGNS = {
    OP_FMADD:  (False, False),
    OP_FMSUB:  (False, True),
    OP_FNMSUB: (True, False),
    OP_FNMADD: (True, True),
}

ONE = 0x3F800000


def execute(opcode, rm, a, b, c):
    """Return (result, flags) of one tile operation on 32-bit operand words."""
    if not 0 <= opcode <= 31 or not 0 <= rm <= 7:
        raise ValueError(f"opcode {opcode} or rm {rm} out of range")
    for word in (a, b, c):
        if not 0 <= word <= 0xFFFFFFFF:
            raise ValueError(f"operand {word:#x} is not a 32-bit word")

    # Undefined operation
    if rm > RM_RMM or opcode not in OPCODE_NAMES:
        return CANONICAL_NAN, FLAG_NV

    if opcode in FMA_SIGNS:
        negate_product, negate_addend = FMA_SIGNS[opcode]
        return fused_multiply_add(Operand(a), Operand(b), Operand(c),
                                  negate_product, negate_addend, rm)

    # Add and subtract run as a*1.0 +/- b
    if opcode in (OP_FADD, OP_FSUB):
        return fused_multiply_add(Operand(a), Operand(ONE), Operand(b),
                                  False, opcode == OP_FSUB, rm)

    # The multiply addend is -0, or +0 in RDN, so an exact zero product keeps its sign.
    if opcode == OP_FMUL:
        addend = 0 if rm == RM_RDN else SIGN_BIT
        return fused_multiply_add(Operand(a), Operand(b), Operand(addend),
                                  False, False, rm)

    if opcode == OP_FDIV:
        return divide(Operand(a), Operand(b), rm)
    if opcode == OP_FSQRT:
        return square_root(Operand(a), rm)
    if opcode in (OP_FMIN, OP_FMAX):
        return minimum_maximum(Operand(a), Operand(b), opcode == OP_FMAX)
    if opcode in (OP_FEQ, OP_FLT, OP_FLE):
        return compare(opcode, Operand(a), Operand(b))
    if opcode in (OP_FCVT_W_S, OP_FCVT_WU_S):
        return float_to_integer(Operand(a), rm, opcode == OP_FCVT_W_S)
    return integer_to_float(a, rm, opcode == OP_FCVT_S_W)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

NV, DZ, OF, UF, NX = FLAG_NV, FLAG_DZ, FLAG_OF, FLAG_UF, FLAG_NX
ALL_MODES = (RM_RNE, RM_RTZ, RM_RDN, RM_RUP, RM_RMM)

# (opcode, modes, a, b, c, result, flags)
DIRECTED_CASES = [
    # plain arithmetic
    (OP_FADD,   ALL_MODES, 0x3F800000, 0x40000000, 0, 0x40400000, 0),
    (OP_FSUB,   ALL_MODES, 0x3F800000, 0x40000000, 0, 0xBF800000, 0),
    (OP_FMUL,   ALL_MODES, 0x40400000, 0xC0000000, 0x7FC00000, 0xC0C00000, 0),
    (OP_FMADD,  ALL_MODES, 0x40000000, 0x40400000, 0x3F800000, 0x40E00000, 0),
    (OP_FMSUB,  ALL_MODES, 0x40000000, 0x40400000, 0x3F800000, 0x40A00000, 0),
    (OP_FNMSUB, ALL_MODES, 0x40000000, 0x40400000, 0x3F800000, 0xC0A00000, 0),
    (OP_FNMADD, ALL_MODES, 0x40000000, 0x40400000, 0x3F800000, 0xC0E00000, 0),
    (OP_FDIV,   ALL_MODES, 0x40E00000, 0x40000000, 0, 0x40600000, 0),
    (OP_FSQRT,  ALL_MODES, 0x41100000, 0, 0, 0x40400000, 0),

    # 1/3 by mode
    (OP_FDIV, (RM_RNE, RM_RUP, RM_RMM), 0x3F800000, 0x40400000, 0, 0x3EAAAAAB, NX),
    (OP_FDIV, (RM_RTZ, RM_RDN),         0x3F800000, 0x40400000, 0, 0x3EAAAAAA, NX),
    (OP_FDIV, (RM_RNE, RM_RDN, RM_RMM), 0xBF800000, 0x40400000, 0, 0xBEAAAAAB, NX),
    (OP_FDIV, (RM_RTZ, RM_RUP),         0xBF800000, 0x40400000, 0, 0xBEAAAAAA, NX),

    # sqrt(2) rounds down in RNE
    (OP_FSQRT, (RM_RNE, RM_RTZ, RM_RDN, RM_RMM), 0x40000000, 0, 0, 0x3FB504F3, NX),
    (OP_FSQRT, (RM_RUP,),                        0x40000000, 0, 0, 0x3FB504F4, NX),

    # ties: 1 + 2^-24 and 1 + 3*2^-24
    (OP_FADD, (RM_RNE, RM_RTZ, RM_RDN), 0x3F800000, 0x33800000, 0, 0x3F800000, NX),
    (OP_FADD, (RM_RUP, RM_RMM),         0x3F800000, 0x33800000, 0, 0x3F800001, NX),
    (OP_FADD, (RM_RNE, RM_RUP, RM_RMM), 0x3F800000, 0x34400000, 0, 0x3F800002, NX),
    (OP_FADD, (RM_RTZ, RM_RDN),         0x3F800000, 0x34400000, 0, 0x3F800001, NX),
    (OP_FADD, (RM_RNE, RM_RTZ, RM_RUP), 0xBF800000, 0xB3800000, 0, 0xBF800000, NX),
    (OP_FADD, (RM_RDN, RM_RMM),         0xBF800000, 0xB3800000, 0, 0xBF800001, NX),

    # exact zero products keep their sign in every mode
    (OP_FMUL, ALL_MODES, 0xBF800000, 0x00000000, 0x00000000, 0x80000000, 0),
    (OP_FMUL, ALL_MODES, 0x3F800000, 0x00000000, 0x80000000, 0x00000000, 0),
    (OP_FMUL, ALL_MODES, 0x80000000, 0x80000000, 0x80000000, 0x00000000, 0),
    (OP_FMUL, ALL_MODES, 0x3F800000, 0x80000000, 0x00000000, 0x80000000, 0),

    # product underflows to zero
    (OP_FMUL, (RM_RNE, RM_RTZ, RM_RDN),         0x00000001, 0x3F000000, 0, 0x00000000, UF | NX),
    (OP_FMUL, (RM_RUP, RM_RMM),                 0x00000001, 0x3F000000, 0, 0x00000001, UF | NX),
    (OP_FMUL, (RM_RNE, RM_RTZ, RM_RUP),         0x80000001, 0x3E800000, 0, 0x80000000, UF | NX),
    (OP_FMUL, (RM_RDN,),                        0x80000001, 0x3E800000, 0, 0x80000001, UF | NX),

    # zero sums
    (OP_FNMADD, (RM_RNE, RM_RTZ, RM_RUP, RM_RMM), 0x3F800000, 0x00000000, 0x80000000, 0x00000000, 0),
    (OP_FNMADD, (RM_RDN,),                        0x3F800000, 0x00000000, 0x80000000, 0x80000000, 0),
    (OP_FNMADD, ALL_MODES,                        0x3F800000, 0x00000000, 0x00000000, 0x80000000, 0),
    (OP_FADD,   (RM_RNE, RM_RTZ, RM_RUP, RM_RMM), 0x3F800000, 0xBF800000, 0, 0x00000000, 0),
    (OP_FADD,   (RM_RDN,),                        0x3F800000, 0xBF800000, 0, 0x80000000, 0),
    (OP_FADD,   ALL_MODES,                        0x80000000, 0x80000000, 0, 0x80000000, 0),
    (OP_FSUB,   (RM_RNE, RM_RTZ, RM_RUP, RM_RMM), 0x80000000, 0x80000000, 0, 0x00000000, 0),
    (OP_FSUB,   (RM_RDN,),                        0x80000000, 0x80000000, 0, 0x80000000, 0),

    # tininess after rounding: (1 - 2^-24) * 2^-126
    (OP_FMUL, (RM_RNE, RM_RUP, RM_RMM), 0x3F7FFFFF, 0x00800000, 0, 0x00800000, UF | NX),
    (OP_FMUL, (RM_RTZ, RM_RDN),         0x3F7FFFFF, 0x00800000, 0, 0x007FFFFF, UF | NX),

    # (1 - 2^-25) * 2^-126 is not tiny once rounded
    (OP_FMUL, (RM_RNE, RM_RUP, RM_RMM), 0x3F118E00, 0x00E12000, 0, 0x00800000, NX),
    (OP_FMUL, (RM_RTZ, RM_RDN),         0x3F118E00, 0x00E12000, 0, 0x007FFFFF, UF | NX),

    # subnormal ties
    (OP_FDIV, (RM_RNE, RM_RTZ, RM_RDN), 0x00000001, 0x40000000, 0, 0x00000000, UF | NX),
    (OP_FDIV, (RM_RUP, RM_RMM),         0x00000001, 0x40000000, 0, 0x00000001, UF | NX),
    (OP_FDIV, (RM_RNE, RM_RUP, RM_RMM), 0x00000003, 0x40000000, 0, 0x00000002, UF | NX),
    (OP_FDIV, (RM_RTZ, RM_RDN),         0x00000003, 0x40000000, 0, 0x00000001, UF | NX),
    (OP_FMADD, (RM_RNE, RM_RTZ, RM_RUP), 0x80000001, 0x3F000000, 0x00000000, 0x80000000, UF | NX),
    (OP_FMADD, (RM_RDN, RM_RMM),         0x80000001, 0x3F000000, 0x00000000, 0x80000001, UF | NX),

    # exact subnormal results raise nothing
    (OP_FMUL, ALL_MODES, 0x00000002, 0x3F000000, 0, 0x00000001, 0),
    (OP_FSUB, ALL_MODES, 0x00800000, 0x00000001, 0, 0x007FFFFF, 0),
    (OP_FDIV, ALL_MODES, 0x00800000, 0x40000000, 0, 0x00400000, 0),

    # overflow by mode
    (OP_FMUL, (RM_RNE, RM_RUP, RM_RMM), 0x7F7FFFFF, 0x40000000, 0, 0x7F800000, OF | NX),
    (OP_FMUL, (RM_RTZ, RM_RDN),         0x7F7FFFFF, 0x40000000, 0, 0x7F7FFFFF, OF | NX),
    (OP_FMUL, (RM_RNE, RM_RDN, RM_RMM), 0xFF7FFFFF, 0x40000000, 0, 0xFF800000, OF | NX),
    (OP_FMUL, (RM_RTZ, RM_RUP),         0xFF7FFFFF, 0x40000000, 0, 0xFF7FFFFF, OF | NX),
    (OP_FADD, (RM_RTZ, RM_RDN),         0x7F7FFFFF, 0x73000000, 0, 0x7F7FFFFF, NX),
    (OP_FADD, (RM_RNE, RM_RUP, RM_RMM), 0x7F7FFFFF, 0x73000000, 0, 0x7F800000, OF | NX),
    (OP_FADD, (RM_RNE, RM_RTZ, RM_RDN), 0x7F7FFFFF, 0x72FFFFFF, 0, 0x7F7FFFFF, NX),

    # NaN results are canonical
    (OP_FADD,   ALL_MODES, 0xFFC12345, 0x3F800000, 0, CANONICAL_NAN, 0),
    (OP_FADD,   ALL_MODES, 0x7F800001, 0x3F800000, 0, CANONICAL_NAN, NV),
    (OP_FMUL,   ALL_MODES, 0x3F800000, 0x3F800000, 0x7F800001, 0x3F800000, 0),
    (OP_FMADD,  ALL_MODES, 0x7F800000, 0x00000000, 0x7FC00000, CANONICAL_NAN, NV),
    (OP_FMADD,  ALL_MODES, 0x00000000, 0xFF800000, 0xFFC00001, CANONICAL_NAN, NV),
    (OP_FMADD,  ALL_MODES, 0x3F800000, 0x3F800000, 0xFF800001, CANONICAL_NAN, NV),
    (OP_FMADD,  ALL_MODES, 0x7F800000, 0x3F800000, 0xFF800000, CANONICAL_NAN, NV),
    (OP_FMSUB,  ALL_MODES, 0x7F800000, 0x3F800000, 0x7F800000, CANONICAL_NAN, NV),
    (OP_FNMADD, ALL_MODES, 0x7F800000, 0x3F800000, 0x7F800000, 0xFF800000, 0),
    (OP_FNMADD, ALL_MODES, 0x7F800000, 0x3F800000, 0xFF800000, CANONICAL_NAN, NV),
    (OP_FDIV,   ALL_MODES, 0x00000000, 0x80000000, 0, CANONICAL_NAN, NV),
    (OP_FDIV,   ALL_MODES, 0xFF800000, 0x7F800000, 0, CANONICAL_NAN, NV),
    (OP_FDIV,   ALL_MODES, 0xBF800000, 0x00000000, 0, 0xFF800000, DZ),
    (OP_FDIV,   ALL_MODES, 0x7F800000, 0x00000000, 0, 0x7F800000, 0),
    (OP_FDIV,   ALL_MODES, 0x3F800000, 0xFF800000, 0, 0x80000000, 0),
    (OP_FSQRT,  ALL_MODES, 0xBF800000, 0, 0, CANONICAL_NAN, NV),
    (OP_FSQRT,  ALL_MODES, 0x80000000, 0, 0, 0x80000000, 0),
    (OP_FSQRT,  ALL_MODES, 0xFF800000, 0, 0, CANONICAL_NAN, NV),
    (OP_FSQRT,  ALL_MODES, 0x7F800000, 0, 0, 0x7F800000, 0),
    (OP_FSQRT,  ALL_MODES, 0xFFA00000, 0, 0, CANONICAL_NAN, NV),
    (OP_FSQRT,  (RM_RNE, RM_RTZ, RM_RDN, RM_RMM), 0x00000001, 0, 0, 0x1A3504F3, NX),
    (OP_FSQRT,  (RM_RUP,),                        0x00000001, 0, 0, 0x1A3504F4, NX),

    # min and max
    (OP_FMIN, ALL_MODES, 0x00000000, 0x80000000, 0, 0x80000000, 0),
    (OP_FMIN, ALL_MODES, 0x80000000, 0x00000000, 0, 0x80000000, 0),
    (OP_FMAX, ALL_MODES, 0x80000000, 0x00000000, 0, 0x00000000, 0),
    (OP_FMAX, ALL_MODES, 0x00000000, 0x80000000, 0, 0x00000000, 0),
    (OP_FMIN, ALL_MODES, 0x7FC00000, 0xBF800000, 0, 0xBF800000, 0),
    (OP_FMAX, ALL_MODES, 0x7F800001, 0xBF800000, 0, 0xBF800000, NV),
    (OP_FMIN, ALL_MODES, 0x7F800001, 0xFFC00000, 0, CANONICAL_NAN, NV),
    (OP_FMAX, ALL_MODES, 0xFFC00000, 0x7FC00001, 0, CANONICAL_NAN, 0),
    (OP_FMIN, ALL_MODES, 0xFF800000, 0x00000001, 0, 0xFF800000, 0),
    (OP_FMAX, ALL_MODES, 0x00000001, 0x80000001, 0, 0x00000001, 0),

    # compares
    (OP_FEQ, ALL_MODES, 0x00000000, 0x80000000, 0, 1, 0),
    (OP_FLT, ALL_MODES, 0x80000000, 0x00000000, 0, 0, 0),
    (OP_FLE, ALL_MODES, 0x80000000, 0x00000000, 0, 1, 0),
    (OP_FEQ, ALL_MODES, 0x7FC00000, 0x7FC00000, 0, 0, 0),
    (OP_FEQ, ALL_MODES, 0x7F800001, 0x3F800000, 0, 0, NV),
    (OP_FLT, ALL_MODES, 0x7FC00000, 0x3F800000, 0, 0, NV),
    (OP_FLE, ALL_MODES, 0x3F800000, 0xFFC00000, 0, 0, NV),
    (OP_FLT, ALL_MODES, 0xFF800000, 0xFF7FFFFF, 0, 1, 0),
    (OP_FLE, ALL_MODES, 0x7F800000, 0x7F800000, 0, 1, 0),
    (OP_FLT, ALL_MODES, 0x80000001, 0x00000001, 0, 1, 0),

    # float to int32
    (OP_FCVT_W_S, (RM_RNE, RM_RTZ, RM_RDN), 0x40200000, 0, 0, 2, NX),
    (OP_FCVT_W_S, (RM_RUP, RM_RMM),         0x40200000, 0, 0, 3, NX),
    (OP_FCVT_W_S, (RM_RNE, RM_RTZ, RM_RUP), 0xC0200000, 0, 0, 0xFFFFFFFE, NX),
    (OP_FCVT_W_S, (RM_RDN, RM_RMM),         0xC0200000, 0, 0, 0xFFFFFFFD, NX),
    (OP_FCVT_W_S, (RM_RNE, RM_RTZ, RM_RDN), 0x3F000000, 0, 0, 0, NX),
    (OP_FCVT_W_S, (RM_RUP, RM_RMM),         0x3F000000, 0, 0, 1, NX),
    (OP_FCVT_W_S, ALL_MODES, 0x4F000000, 0, 0, 0x7FFFFFFF, NV),
    (OP_FCVT_W_S, ALL_MODES, 0xCF000000, 0, 0, 0x80000000, 0),
    (OP_FCVT_W_S, ALL_MODES, 0xCF000001, 0, 0, 0x80000000, NV),
    (OP_FCVT_W_S, ALL_MODES, 0x7FC00000, 0, 0, 0x7FFFFFFF, NV),
    (OP_FCVT_W_S, ALL_MODES, 0xFFC00000, 0, 0, 0x7FFFFFFF, NV),
    (OP_FCVT_W_S, ALL_MODES, 0xFF800000, 0, 0, 0x80000000, NV),
    (OP_FCVT_W_S, ALL_MODES, 0x80000000, 0, 0, 0, 0),

    # float to uint32
    (OP_FCVT_WU_S, ALL_MODES, 0x4F800000, 0, 0, 0xFFFFFFFF, NV),
    (OP_FCVT_WU_S, ALL_MODES, 0x4F7FFFFF, 0, 0, 0xFFFFFF00, 0),
    (OP_FCVT_WU_S, ALL_MODES, 0xBF800000, 0, 0, 0, NV),
    (OP_FCVT_WU_S, (RM_RNE, RM_RTZ, RM_RUP), 0xBF000000, 0, 0, 0, NX),
    (OP_FCVT_WU_S, (RM_RDN, RM_RMM),         0xBF000000, 0, 0, 0, NV),
    (OP_FCVT_WU_S, ALL_MODES, 0x7F800001, 0, 0, 0xFFFFFFFF, NV),
    (OP_FCVT_WU_S, ALL_MODES, 0xFF800000, 0, 0, 0, NV),
    (OP_FCVT_WU_S, ALL_MODES, 0x80000000, 0, 0, 0, 0),

    # int32 to float
    (OP_FCVT_S_W,  ALL_MODES, 0xFFFFFFFF, 0, 0, 0xBF800000, 0),
    (OP_FCVT_S_W,  ALL_MODES, 0x80000000, 0, 0, 0xCF000000, 0),
    (OP_FCVT_S_W,  ALL_MODES, 0x00000000, 0, 0, 0x00000000, 0),
    (OP_FCVT_S_WU, (RM_RNE, RM_RUP, RM_RMM), 0xFFFFFFFF, 0, 0, 0x4F800000, NX),
    (OP_FCVT_S_WU, (RM_RTZ, RM_RDN),         0xFFFFFFFF, 0, 0, 0x4F7FFFFF, NX),
    (OP_FCVT_S_W,  (RM_RNE, RM_RTZ, RM_RDN), 0x01000001, 0, 0, 0x4B800000, NX),
    (OP_FCVT_S_W,  (RM_RUP, RM_RMM),         0x01000001, 0, 0, 0x4B800001, NX),
    (OP_FCVT_S_W,  (RM_RNE, RM_RDN, RM_RMM), 0xFEFFFFFD, 0, 0, 0xCB800002, NX),
    (OP_FCVT_S_W,  (RM_RTZ, RM_RUP),         0xFEFFFFFD, 0, 0, 0xCB800001, NX),
]


def self_test():
    failures = 0
    count = 0

    for opcode, modes, a, b, c, result, flags in DIRECTED_CASES:
        for rm in modes:
            count += 1
            got = execute(opcode, rm, a, b, c)
            if got != (result, flags):
                failures += 1
                print(f"FAIL {OPCODE_NAMES[opcode]} {RM_NAMES[rm]} {a:08x} {b:08x} {c:08x}: "
                      f"got {got[0]:08x} {got[1]:02x}, want {result:08x} {flags:02x}")

    # Undefined operations
    for opcode in range(32):
        for rm in range(8):
            if opcode in OPCODE_NAMES and rm <= RM_RMM:
                continue
            count += 1
            got = execute(opcode, rm, 0x3F800000, 0x3F800000, 0x3F800000)
            if got != (CANONICAL_NAN, FLAG_NV):
                failures += 1
                print(f"FAIL undefined opcode {opcode} rm {rm}: got {got[0]:08x} {got[1]:02x}")

    print(f"self-test: {count} cases, {failures} failures")
    return failures == 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

OPCODE_BY_NAME = {name: code for code, name in OPCODE_NAMES.items()}
RM_BY_NAME = {name: code for code, name in RM_NAMES.items()}


def parse_opcode(text):
    if text.lower() in OPCODE_BY_NAME:
        return OPCODE_BY_NAME[text.lower()]
    return int(text, 0)


def parse_rm(text):
    if text.lower() in RM_BY_NAME:
        return RM_BY_NAME[text.lower()]
    return int(text, 0)


def parse_word(text):
    return int(text, 16)


def run_batch(source, sink):
    for line_number, line in enumerate(source, 1):
        text = line.split("//")[0].split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 5:
            raise SystemExit(f"line {line_number}: expected 'opcode rm a b c', got '{text}'")
        opcode, rm, a, b, c = (int(field, 16) for field in fields)
        result, flags = execute(opcode, rm, a, b, c)
        sink.write(f"{opcode:02x} {rm:x} {a:08x} {b:08x} {c:08x} {result:08x} {flags:02x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="smelt_ref.py",
                                     description="Smelt-FPU tile reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    single = commands.add_parser("eval", help="evaluate one operation, print 'result flags' in hex")
    single.add_argument("opcode", type=parse_opcode, help="number or name (fmadd, fcvt.w.s)")
    single.add_argument("rm", type=parse_rm, help="0 to 7 or rne, rtz, rdn, rup, rmm")
    single.add_argument("a", type=parse_word, help="operand a, hex")
    single.add_argument("b", type=parse_word, nargs="?", default=0, help="operand b, hex")
    single.add_argument("c", type=parse_word, nargs="?", default=0, help="operand c, hex")

    batch = commands.add_parser("batch", help="read 'opcode rm a b c' lines in hex, "
                                              "write 'opcode rm a b c result flags'")
    batch.add_argument("input", help="request file, or - for stdin")
    batch.add_argument("output", nargs="?", default="-", help="result file, or - for stdout")

    commands.add_parser("selftest", help="run the directed self-test")

    args = parser.parse_args(argv)

    if args.command == "eval":
        result, flags = execute(args.opcode, args.rm, args.a, args.b, args.c)
        print(f"{result:08x} {flags:02x}")
        return 0

    if args.command == "batch":
        source = sys.stdin if args.input == "-" else open(args.input)
        sink = sys.stdout if args.output == "-" else open(args.output, "w")
        with source, sink:
            run_batch(source, sink)
        return 0

    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
