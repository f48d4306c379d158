#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Tile test vectors from the reference model
# ============================================================================

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import smelt_ref as ref  # noqa: E402

MODES = (ref.RM_RNE, ref.RM_RTZ, ref.RM_RDN, ref.RM_RUP, ref.RM_RMM)
FMA_OPS = (ref.OP_FMADD, ref.OP_FMSUB, ref.OP_FNMSUB, ref.OP_FNMADD)
BINARY_OPS = (ref.OP_FADD, ref.OP_FSUB, ref.OP_FMUL, ref.OP_FDIV, ref.OP_FMIN,
              ref.OP_FMAX, ref.OP_FEQ, ref.OP_FLT, ref.OP_FLE)
FLOAT_UNARY_OPS = (ref.OP_FSQRT, ref.OP_FCVT_W_S, ref.OP_FCVT_WU_S)
INTEGER_UNARY_OPS = (ref.OP_FCVT_S_W, ref.OP_FCVT_S_WU)
UNDEFINED_OPCODES = tuple(range(18, 32))
END_MARKER = "F" * 38

# ----------------------------------------------------------------------------
# Operands
# ----------------------------------------------------------------------------

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
MIN_SUBNORMAL = 0x00000001
MAX_SUBNORMAL = 0x007FFFFF
MIN_NORMAL = 0x00800000
ONE = 0x3F800000
MAX_NORMAL = 0x7F7FFFFF
POS_INF = 0x7F800000
QUIET_NAN = 0x7FC00000
SIGNALING_NAN = 0x7F800001
SIGN = 0x80000000

SPECIALS = (
    POS_ZERO, NEG_ZERO,
    MIN_SUBNORMAL, MIN_SUBNORMAL | SIGN,
    MAX_SUBNORMAL, MAX_SUBNORMAL | SIGN,
    MIN_NORMAL, MIN_NORMAL | SIGN,
    ONE, ONE | SIGN,
    MAX_NORMAL, MAX_NORMAL | SIGN,
    POS_INF, POS_INF | SIGN,
    QUIET_NAN, SIGNALING_NAN,
)

SPECIAL_SUBSET = (POS_ZERO, NEG_ZERO, MIN_SUBNORMAL, ONE | SIGN, ONE, MAX_NORMAL | SIGN,
                  POS_INF | SIGN, QUIET_NAN)

INTEGER_SPECIALS = (
    0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001,
    0x00FFFFFF, 0x01000001, 0x01000003, 0xFEFFFFFD, 0x7FFFFFC0, 0xFFFFFF80,
)

CONVERSION_EDGES = (
    0x4F000000,  # 2^31
    0xCF000000,  # -2^31
    0x4F800000,  # 2^32
    0x4EFFFFFF,  # 2^31 - 128
    0xCF000001,  # -2^31 - 256
    0x4F7FFFFF,  # 2^32 - 256
    0xBF800000,  # -1
    0xBF000000,  # -0.5
    0x3F000000,  # 0.5
    0x3FC00000,  # 1.5
    0x40200000,  # 2.5
    0xBFC00000,  # -1.5
    0xC0200000,  # -2.5
    0x3EFFFFFF,  # just under 0.5
    0xBF7FFFFF,  # just above -1
    0x3F7FFFFF,  # just under 1
    0x4B7FFFFF,  # 2^24 - 1
    0x501502F9,  # 1e10
    0xD01502F9,  # -1e10
)


def random_mantissa(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return 0
    if choice == 1:
        return rng.getrandbits(23) & rng.getrandbits(23) & rng.getrandbits(23)
    if choice == 2:
        return 0x7FFFFF ^ (rng.getrandbits(23) & rng.getrandbits(23))
    return rng.getrandbits(23)


def random_float(rng):
    """Operand biased to specials, subnormals and extreme exponents."""
    choice = rng.randrange(10)
    if choice == 0:
        return rng.choice(SPECIALS)
    if choice == 1:
        return rng.getrandbits(32)
    sign = rng.getrandbits(1) << 31
    if choice == 2:
        exponent = 0
    elif choice == 3:
        exponent = rng.randrange(1, 32)
    elif choice == 4:
        exponent = rng.randrange(224, 255)
    else:
        exponent = rng.randrange(100, 155)
    return sign | (exponent << 23) | random_mantissa(rng)


def nudge(rng, bits):
    """Same sign and nearly the same magnitude, for cancellation."""
    magnitude = bits & 0x7FFFFFFF
    magnitude = min(max(magnitude + rng.randrange(-3, 4), 0), MAX_NORMAL)
    return (bits & SIGN) | magnitude


def negate(bits):
    return bits ^ SIGN


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def product_bits(a, b):
    bits, _ = ref.execute(ref.OP_FMUL, ref.RM_RNE, a, b, 0)
    return bits


def random_operands(rng, opcode):
    a, b, c = random_float(rng), random_float(rng), random_float(rng)
    if opcode in FMA_OPS and rng.randrange(3) == 0:
        product = product_bits(a, b)
        if ref.Operand(product).kind == ref.FINITE:
            c = nudge(rng, product)
            if opcode in (ref.OP_FMADD, ref.OP_FNMSUB) or rng.randrange(4) == 0:
                c = negate(c)
    elif opcode in (ref.OP_FADD, ref.OP_FSUB, ref.OP_FMIN, ref.OP_FMAX, ref.OP_FEQ,
                    ref.OP_FLT, ref.OP_FLE) and rng.randrange(3) == 0:
        b = nudge(rng, a)
        if opcode == ref.OP_FADD or rng.randrange(4) == 0:
            b = negate(b)
    elif opcode == ref.OP_FDIV and rng.randrange(4) == 0:
        a, b = exact_quotient_operands(rng)
    elif opcode == ref.OP_FSQRT and rng.randrange(4) == 0:
        a = exact_square(rng)
    elif opcode in (ref.OP_FCVT_W_S, ref.OP_FCVT_WU_S) and rng.randrange(2) == 0:
        exponent = rng.randrange(120, 162)
        a = (rng.getrandbits(1) << 31) | (exponent << 23) | random_mantissa(rng)
    elif opcode in INTEGER_UNARY_OPS:
        a = rng.getrandbits(32) >> rng.randrange(32)
        if rng.randrange(4) == 0:
            a = (-a) & 0xFFFFFFFF
    return a, b, c


def exact_quotient_operands(rng):
    """Divisor and a short multiple of it, so the quotient is exact when in range."""
    exponent = rng.choice((0, rng.randrange(1, 254), rng.randrange(1, 254)))
    divisor = (rng.getrandbits(1) << 31) | (exponent << 23) | (rng.getrandbits(23) & 0x7FF000)
    if divisor & 0x7FFFFFFF == 0:
        divisor |= MIN_SUBNORMAL
    quotient = rng.randrange(1, 4096) * 2.0 ** rng.randrange(-20, 21)
    dividend, _ = ref.execute(ref.OP_FMUL, ref.RM_RNE, divisor,
                              float_bits(quotient) ^ (rng.getrandbits(1) << 31), 0)
    return dividend, divisor


def exact_square(rng):
    exponent = rng.randrange(40, 215)
    root = (exponent << 23) | (rng.getrandbits(23) & 0x7FF000)
    square, _ = ref.execute(ref.OP_FMUL, ref.RM_RNE, root, root, 0)
    return square


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

class VectorFile:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.lines = []
        self.count = 0

    def section(self, title):
        self.lines.append(f"// {title}")

    def add(self, opcode, rm, a, b=0, c=0):
        result, flags = ref.execute(opcode, rm, a, b, c)
        self.lines.append(f"{opcode:02X}{rm:02X}{a:08X}{b:08X}{c:08X}{result:08X}{flags:02X}")
        self.count += 1

    def write(self, directory):
        path = os.path.join(directory, self.name)
        header = [
            "// Generated by model/gen_cases.py from model/smelt_ref.py, do not edit",
            f"// {self.description}, {self.count} vectors",
            "// {opcode[7:0], rm[7:0], a[31:0], b[31:0], c[31:0], result[31:0], flags[7:0]}",
            "// flags[4:0] = {NV, DZ, OF, UF, NX}, opcode FF ends the file",
        ]
        with open(path, "w") as handle:
            handle.write("\n".join(header + self.lines + [END_MARKER]) + "\n")
        return path


# ----------------------------------------------------------------------------
# directed.hex
# ----------------------------------------------------------------------------

def directed():
    vectors = VectorFile("directed.hex", "directed cases over special operands")
    rng = random.Random(0x5E1D)
    count = len(SPECIALS)

    vectors.section("unary operations over special operands")
    for opcode in FLOAT_UNARY_OPS:
        for rm in MODES:
            for a in SPECIALS:
                vectors.add(opcode, rm, a, rng.getrandbits(32), rng.getrandbits(32))
    for opcode in INTEGER_UNARY_OPS:
        for rm in MODES:
            for a in INTEGER_SPECIALS:
                vectors.add(opcode, rm, a, rng.getrandbits(32), rng.getrandbits(32))

    # Full crosses where the sign and NaN rules are densest, and elsewhere pairs
    # of each value with itself, its negation and the neighbouring magnitude.
    vectors.section("two-operand operations over special operands")
    full_modes = {
        ref.OP_FADD: (ref.RM_RNE,),
        ref.OP_FSUB: (ref.RM_RNE,),
        ref.OP_FMUL: (ref.RM_RNE, ref.RM_RDN),
        ref.OP_FDIV: (ref.RM_RNE,),
        ref.OP_FMIN: (ref.RM_RNE,),
        ref.OP_FLT:  (ref.RM_RNE,),
    }
    for opcode in BINARY_OPS:
        for rm in MODES:
            if rm in full_modes.get(opcode, ()):
                offsets = range(count)
            elif rm == ref.RM_RNE or opcode == ref.OP_FMUL:
                offsets = (0, 1, 8, count - 1)
            elif opcode in full_modes:
                offsets = (1, 8)
            else:
                offsets = (1,)
            for i in range(count):
                for offset in offsets:
                    vectors.add(opcode, rm, SPECIALS[i], SPECIALS[(i + offset) % count],
                                rng.choice(SPECIALS))

    vectors.section("multiply-add over special operands")
    for opcode in FMA_OPS:
        for rm in MODES:
            for i in range(count):
                for b_offset, c_offset in ((0, 1), (8, 1), (15, 8)):
                    vectors.add(opcode, rm, SPECIALS[i], SPECIALS[(i + b_offset) % count],
                                SPECIALS[(i + c_offset) % count])
    for opcode in FMA_OPS:
        for a in SPECIAL_SUBSET:
            for b in SPECIAL_SUBSET:
                vectors.add(opcode, ref.RM_RNE, a, b, rng.choice(SPECIAL_SUBSET))

    vectors.section("exact zero products, c ignored by fmul")
    for rm in MODES:
        for a in (ONE, ONE | SIGN, POS_ZERO, NEG_ZERO, MIN_SUBNORMAL | SIGN, MAX_NORMAL):
            for b in (POS_ZERO, NEG_ZERO):
                for c in (POS_ZERO, NEG_ZERO, SIGNALING_NAN):
                    vectors.add(ref.OP_FMUL, rm, a, b, c)
                    vectors.add(ref.OP_FMUL, rm, b, a, c)

    vectors.section("zero product with zero addend")
    for opcode in FMA_OPS:
        for rm in MODES:
            for a in (ONE, ONE | SIGN):
                for b in (POS_ZERO, NEG_ZERO):
                    for c in (POS_ZERO, NEG_ZERO):
                        vectors.add(opcode, rm, a, b, c)

    vectors.section("zero sums and cancellation")
    for rm in MODES:
        for a in (ONE, MIN_SUBNORMAL, MAX_SUBNORMAL | SIGN, MIN_NORMAL, MAX_NORMAL, 0x3F800001,
                  0x4B000001):
            vectors.add(ref.OP_FADD, rm, a, negate(a), 0)
            vectors.add(ref.OP_FSUB, rm, a, a, 0)
            vectors.add(ref.OP_FADD, rm, a, negate(nudge(rng, a)), 0)
            vectors.add(ref.OP_FSUB, rm, a, 0x3F800000 if a != ONE else 0x3F7FFFFF, 0)
        for a, b in ((0x3F800001, 0x3F7FFFFF), (0x3FAAAAAB, 0x40400000), (0x40490FDB, 0x3EA2F983),
                     (0x00C00001, 0x3F7FFFFF), (0x7E000003, 0x40FFFFFF), (0x3DCCCCCD, 0x41200000)):
            product = product_bits(a, b)
            for opcode in FMA_OPS:
                addend = product if opcode in (ref.OP_FMSUB, ref.OP_FNMADD) else negate(product)
                vectors.add(opcode, rm, a, b, addend)
                vectors.add(opcode, rm, a, b, nudge(rng, addend))

    vectors.section("rounding to the smallest normal")
    tiny_cases = (
        (ref.OP_FMUL, 0x3F7FFFFF, 0x00800000, 0),
        (ref.OP_FMUL, 0x3F118E00, 0x00E12000, 0),
        (ref.OP_FMUL, 0x3F7FFFFE, 0x00800000, 0),
        (ref.OP_FMUL, 0x3F000000, 0x00FFFFFF, 0),
        (ref.OP_FMUL, 0x3F7FFFFF, 0x00800001, 0),
        (ref.OP_FDIV, 0x00FFFFFF, 0x40000000, 0),
        (ref.OP_FDIV, 0x00800000, 0x3F800001, 0),
        (ref.OP_FMADD, 0x3F7FFFFF, 0x00800000, 0x00000001),
        (ref.OP_FMADD, 0x3F7FFFFF, 0x00800000, 0x80000001),
        (ref.OP_FMADD, 0x3F800001, 0x00800000, 0x80800000),
        (ref.OP_FADD, 0x00800000, 0x80000001, 0),
        (ref.OP_FSUB, 0x01000000, 0x00800001, 0),
        (ref.OP_FMUL, 0x00000003, 0x3F000000, 0),
        (ref.OP_FMUL, 0x00000001, 0x3EFFFFFF, 0),
    )
    for rm in MODES:
        for opcode, a, b, c in tiny_cases:
            vectors.add(opcode, rm, a, b, c)
            vectors.add(opcode, rm, negate(a), b, negate(c))

    vectors.section("overflow by mode")
    huge_cases = (
        (ref.OP_FMUL, MAX_NORMAL, 0x40000000, 0),
        (ref.OP_FMUL, 0x5F800000, 0x5F800000, 0),
        (ref.OP_FADD, MAX_NORMAL, MAX_NORMAL, 0),
        (ref.OP_FADD, MAX_NORMAL, 0x73000000, 0),
        (ref.OP_FADD, MAX_NORMAL, 0x72FFFFFF, 0),
        (ref.OP_FMADD, MAX_NORMAL, ONE, MAX_NORMAL),
        (ref.OP_FMADD, 0x5F800000, 0x5F800000, negate(MAX_NORMAL)),
        (ref.OP_FDIV, MAX_NORMAL, 0x3F000000, 0),
        (ref.OP_FDIV, ONE, MIN_SUBNORMAL, 0),
        (ref.OP_FDIV, 0x4B000000, 0x00000001, 0),
    )
    for rm in MODES:
        for opcode, a, b, c in huge_cases:
            vectors.add(opcode, rm, a, b, c)
            vectors.add(opcode, rm, negate(a), b, negate(c))

    vectors.section("invalid and divide by zero")
    for rm in MODES:
        for opcode in FMA_OPS:
            vectors.add(opcode, rm, POS_INF, POS_ZERO, QUIET_NAN)
            vectors.add(opcode, rm, NEG_ZERO, POS_INF | SIGN, 0xFFC00001)
            vectors.add(opcode, rm, POS_INF, ONE, POS_INF)
            vectors.add(opcode, rm, POS_INF, ONE | SIGN, POS_INF)
        vectors.add(ref.OP_FDIV, rm, ONE | SIGN, NEG_ZERO, 0)
        vectors.add(ref.OP_FDIV, rm, MIN_SUBNORMAL, POS_ZERO, 0)

    vectors.section("conversion edges")
    for opcode in (ref.OP_FCVT_W_S, ref.OP_FCVT_WU_S):
        for rm in MODES:
            for a in CONVERSION_EDGES:
                vectors.add(opcode, rm, a, 0, 0)

    vectors.section("rounding modes 5 to 7")
    for opcode in (ref.OP_FMADD, ref.OP_FADD, ref.OP_FMUL, ref.OP_FDIV, ref.OP_FSQRT,
                   ref.OP_FMIN, ref.OP_FEQ, ref.OP_FCVT_W_S, ref.OP_FCVT_S_W):
        for rm in (5, 6, 7):
            vectors.add(opcode, rm, 0x40000000, 0x40400000, ONE)

    vectors.section("undefined opcodes")
    for opcode in UNDEFINED_OPCODES:
        for rm in range(8):
            vectors.add(opcode, rm, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))

    return vectors


# ----------------------------------------------------------------------------
# random.hex, fma.hex and divsqrt.hex
# ----------------------------------------------------------------------------

def random_vectors():
    vectors = VectorFile("random.hex", "random operations and operands")
    rng = random.Random(0x5A11)
    for _ in range(4000):
        if rng.randrange(100) < 3:
            opcode = rng.choice(UNDEFINED_OPCODES)
            rm = rng.randrange(8)
        elif rng.randrange(100) < 2:
            opcode = rng.randrange(18)
            rm = rng.randrange(5, 8)
        else:
            opcode = rng.randrange(18)
            rm = rng.choice(MODES)
        a, b, c = random_operands(rng, opcode)
        vectors.add(opcode, rm, a, b, c)
    return vectors


def fma_vectors():
    vectors = VectorFile("fma.hex", "multiply-add, add, subtract and multiply")
    rng = random.Random(0xF3A)
    opcodes = FMA_OPS + (ref.OP_FADD, ref.OP_FSUB, ref.OP_FMUL)
    for _ in range(2000):
        opcode = rng.choice(opcodes)
        rm = rng.choice(MODES)
        if rng.randrange(2) == 0:
            a, b, c = (((rng.getrandbits(1) << 31) | (rng.randrange(110, 145) << 23)
                        | rng.getrandbits(23)) for _ in range(3))
        else:
            a, b, c = random_operands(rng, opcode)
        vectors.add(opcode, rm, a, b, c)
    return vectors


def divsqrt_vectors():
    vectors = VectorFile("divsqrt.hex", "divide and square root")
    rng = random.Random(0xD1F)
    for _ in range(1500):
        opcode = rng.choice((ref.OP_FDIV, ref.OP_FSQRT))
        rm = rng.choice(MODES)
        choice = rng.randrange(10)
        c = rng.getrandbits(32)
        b = rng.getrandbits(32)
        if choice < 3:
            if opcode == ref.OP_FDIV:
                a, b = exact_quotient_operands(rng)
            else:
                a = exact_square(rng)
        elif choice < 5:
            a = (rng.getrandbits(1) << 31) | random_mantissa(rng) | MIN_SUBNORMAL
            if opcode == ref.OP_FSQRT:
                a &= 0x7FFFFFFF
            elif rng.randrange(2) == 0:
                a, b = random_float(rng), a
        elif choice < 6 and opcode == ref.OP_FDIV:
            a = (rng.getrandbits(1) << 31) | (rng.randrange(1, 40) << 23) | random_mantissa(rng)
            b = (rng.getrandbits(1) << 31) | (rng.randrange(127, 160) << 23) | random_mantissa(rng)
        else:
            a, b, c = random_operands(rng, opcode)
            if opcode == ref.OP_FSQRT and rng.randrange(4) != 0:
                a &= 0x7FFFFFFF
        vectors.add(opcode, rm, a, b, c)
    return vectors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    default_directory = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                     os.pardir, "tests", "cases")
    parser = argparse.ArgumentParser(description="Write the tile vector files")
    parser.add_argument("--output-dir", default=default_directory)
    args = parser.parse_args()

    os.makedirs(args.output_dir, exist_ok=True)
    for build in (directed, random_vectors, fma_vectors, divsqrt_vectors):
        vectors = build()
        path = vectors.write(args.output_dir)
        print(f"{os.path.normpath(path)}: {vectors.count} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
