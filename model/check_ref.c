// ============================================================================
// check_ref.c  Host C library results for the model check
// ============================================================================

#include <fenv.h>
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

// ----------------------------------------------------------------------------
// Encodings
// ----------------------------------------------------------------------------

enum {
    OP_FMADD = 0, OP_FMSUB = 1, OP_FNMSUB = 2, OP_FNMADD = 3,
    OP_FADD = 4, OP_FSUB = 5, OP_FMUL = 6, OP_FDIV = 7, OP_FSQRT = 8,
    OP_FCVT_W_S = 14, OP_FCVT_WU_S = 15, OP_FCVT_S_W = 16, OP_FCVT_S_WU = 17
};

enum { FLAG_NV = 0x10, FLAG_DZ = 0x08, FLAG_OF = 0x04, FLAG_UF = 0x02, FLAG_NX = 0x01 };

static const int checked_ops[] = {
    OP_FMADD, OP_FMSUB, OP_FNMSUB, OP_FNMADD, OP_FADD, OP_FSUB, OP_FMUL,
    OP_FDIV, OP_FSQRT, OP_FCVT_W_S, OP_FCVT_WU_S, OP_FCVT_S_W, OP_FCVT_S_WU
};
#define CHECKED_OP_COUNT (sizeof checked_ops / sizeof checked_ops[0])

// C rounding direction for RISC-V rm 0 to 3
static const int rounding_modes[] = {FE_TONEAREST, FE_TOWARDZERO, FE_DOWNWARD, FE_UPWARD};

static const uint32_t special_operands[] = {
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00400000, 0x3F800000, 0xBF800000, 0x3F7FFFFF,
    0x3F000000, 0x3FC00000, 0xC0200000, 0x40000000, 0x4F000000, 0xCF000000,
    0x4F800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
    0xFFC12345, 0x7F800001, 0xFFA00000
};
#define SPECIAL_COUNT (sizeof special_operands / sizeof special_operands[0])

// ----------------------------------------------------------------------------
// Bit access and random operands
// ----------------------------------------------------------------------------

static float from_bits(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t to_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static uint64_t random_state;

static uint64_t next_random(void)
{
    uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static uint32_t random_below(uint32_t limit)
{
    return (uint32_t)(next_random() % limit);
}

static uint32_t random_mantissa(void)
{
    switch (random_below(4)) {
    case 0:
        return 0;
    case 1:
        // few set bits give exact results and ties
        return (uint32_t)(next_random() & next_random() & next_random()) & 0x7FFFFF;
    case 2:
        return 0x7FFFFF ^ ((uint32_t)next_random() & (uint32_t)next_random() & 0x7FFFFF);
    default:
        return (uint32_t)next_random() & 0x7FFFFF;
    }
}

static uint32_t random_float(void)
{
    uint32_t sign = random_below(2) << 31;
    uint32_t exponent;

    switch (random_below(8)) {
    case 0:
        return special_operands[random_below(SPECIAL_COUNT)];
    case 1:
        return (uint32_t)next_random();
    case 2:
        exponent = 0;
        break;
    case 3:
        exponent = 1 + random_below(30);
        break;
    case 4:
        exponent = 225 + random_below(30);
        break;
    default:
        exponent = 100 + random_below(55);
        break;
    }
    return sign | (exponent << 23) | random_mantissa();
}

static uint32_t nudge(uint32_t bits)
{
    int32_t step = (int32_t)random_below(7) - 3;
    return bits + (uint32_t)step;
}

// ----------------------------------------------------------------------------
// One operation under the current rounding direction
// ----------------------------------------------------------------------------

static int read_flags(void)
{
    int raised = fetestexcept(FE_ALL_EXCEPT);
    int flags = 0;
    if (raised & FE_INVALID)   flags |= FLAG_NV;
    if (raised & FE_DIVBYZERO) flags |= FLAG_DZ;
    if (raised & FE_OVERFLOW)  flags |= FLAG_OF;
    if (raised & FE_UNDERFLOW) flags |= FLAG_UF;
    if (raised & FE_INEXACT)   flags |= FLAG_NX;
    return flags;
}

static uint32_t float_result(float value)
{
    // RISC-V returns the canonical NaN where x86 returns its default or an input NaN.
    if (isnan(value))
        return 0x7FC00000;
    return to_bits(value);
}

static void compute(int op, uint32_t a_bits, uint32_t b_bits, uint32_t c_bits,
                    uint32_t *result, int *flags)
{
    volatile float a = from_bits(a_bits);
    volatile float b = from_bits(b_bits);
    volatile float c = from_bits(c_bits);
    volatile float value = 0.0f;
    volatile long integer = 0;
    volatile int32_t signed_word = (int32_t)a_bits;
    volatile uint32_t unsigned_word = a_bits;
    int extra_flags = 0;
    int product_invalid;

    feclearexcept(FE_ALL_EXCEPT);

    switch (op) {
    case OP_FMADD:  value = fmaf(a, b, c);   break;
    case OP_FMSUB:  value = fmaf(a, b, -c);  break;
    case OP_FNMSUB: value = fmaf(-a, b, c);  break;
    case OP_FNMADD: value = fmaf(-a, b, -c); break;
    case OP_FADD:   value = a + b;           break;
    case OP_FSUB:   value = a - b;           break;
    case OP_FMUL:   value = a * b;           break;
    case OP_FDIV:   value = a / b;           break;
    case OP_FSQRT:  value = sqrtf(a);        break;
    case OP_FCVT_S_W:  value = (float)signed_word;   break;
    case OP_FCVT_S_WU: value = (float)unsigned_word; break;

    // Out of range and NaN are undefined in C, so the RISC-V saturation is applied here.
    case OP_FCVT_W_S:
        if (isnan(a)) {
            *result = 0x7FFFFFFF;
            *flags = FLAG_NV;
            return;
        }
        if (a >= 2147483648.0f || a < -2147483648.0f) {
            *result = a > 0 ? 0x7FFFFFFF : 0x80000000;
            *flags = FLAG_NV;
            return;
        }
        integer = lrintf(a);
        *result = (uint32_t)(int32_t)integer;
        *flags = read_flags();
        return;

    case OP_FCVT_WU_S:
        if (isnan(a) || a >= 4294967296.0f) {
            *result = 0xFFFFFFFF;
            *flags = FLAG_NV;
            return;
        }
        if (a <= -1.0f) {
            *result = 0;
            *flags = FLAG_NV;
            return;
        }
        integer = lrintf(a);
        if (integer < 0) {
            *result = 0;
            *flags = FLAG_NV;
            return;
        }
        *result = (uint32_t)integer;
        *flags = read_flags();
        return;
    }

    *flags = read_flags();

    // IEEE 754 leaves NV open for infinity times zero plus a quiet NaN, and RISC-V raises it.
    product_invalid = (isinf(a) && b == 0.0f) || (a == 0.0f && isinf(b));
    if (op <= OP_FNMADD && product_invalid)
        extra_flags |= FLAG_NV;

    *result = float_result(value);
    *flags |= extra_flags;
}

// ----------------------------------------------------------------------------
// Operand sets per operation
// ----------------------------------------------------------------------------

static void random_operands(int op, uint32_t *a, uint32_t *b, uint32_t *c)
{
    float product;

    *a = random_float();
    *b = random_float();
    *c = random_float();

    switch (op) {
    case OP_FMADD:
    case OP_FMSUB:
    case OP_FNMSUB:
    case OP_FNMADD:
        // addend near the product for cancellation
        if (random_below(3) == 0) {
            product = (float)((double)from_bits(*a) * (double)from_bits(*b));
            *c = nudge(to_bits(product)) ^ (random_below(2) << 31);
        }
        break;
    case OP_FADD:
    case OP_FSUB:
        if (random_below(3) == 0)
            *b = nudge(*a) ^ (random_below(2) << 31);
        break;
    case OP_FDIV:
        // dividend that is a short multiple of the divisor for exact quotients
        if (random_below(4) == 0) {
            *b &= 0xFFFFF000u;
            product = (float)((double)from_bits(*b) * (double)(random_below(4096) + 1));
            *a = to_bits(product);
        }
        break;
    case OP_FSQRT:
        if (random_below(4) == 0) {
            float root = from_bits(*a & 0x7FFFF000u);
            *a = to_bits(root * root);
        }
        break;
    case OP_FCVT_W_S:
    case OP_FCVT_WU_S:
        if (random_below(2) == 0) {
            uint32_t exponent = 120 + random_below(42);
            *a = (random_below(2) << 31) | (exponent << 23) | random_mantissa();
        }
        break;
    case OP_FCVT_S_W:
    case OP_FCVT_S_WU:
        if (random_below(2) == 0)
            *a = (uint32_t)next_random() >> random_below(32);
        if (random_below(4) == 0)
            *a = -*a;
        break;
    }
}

static void emit(int op, int rm_index, uint32_t a, uint32_t b, uint32_t c)
{
    uint32_t result;
    int flags;

    fesetround(rounding_modes[rm_index]);
    compute(op, a, b, c, &result, &flags);
    fesetround(FE_TONEAREST);
    printf("%02x %x %08x %08x %08x %08x %02x\n",
           op, rm_index, a, b, c, result, flags);
}

static int is_checked(int op)
{
    for (size_t i = 0; i < CHECKED_OP_COUNT; i++) {
        if (checked_ops[i] == op)
            return 1;
    }
    return 0;
}

// Reads "op rm a b c result flags" lines and prints the checkable ones with
// the host result appended.
static int check_vectors(FILE *input)
{
    unsigned op, rm, a, b, c, result, flags;
    uint32_t host_result;
    int host_flags;

    while (fscanf(input, "%x %x %x %x %x %x %x", &op, &rm, &a, &b, &c, &result, &flags) == 7) {
        if (rm > 3 || !is_checked((int)op))
            continue;
        fesetround(rounding_modes[rm]);
        compute((int)op, a, b, c, &host_result, &host_flags);
        fesetround(FE_TONEAREST);
        printf("%02x %x %08x %08x %08x %08x %02x %08x %02x\n",
               op, rm, a, b, c, result, flags, host_result, host_flags);
    }
    return ferror(input) || !feof(input);
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char **argv)
{
    if (argc > 1 && strcmp(argv[1], "-") == 0)
        return check_vectors(stdin);

    long random_count = argc > 1 ? atol(argv[1]) : 10000;
    random_state = argc > 2 ? strtoull(argv[2], NULL, 0) : 1;

    for (size_t op_index = 0; op_index < CHECKED_OP_COUNT; op_index++) {
        int op = checked_ops[op_index];
        int triple = op <= OP_FNMADD;

        for (int rm_index = 0; rm_index < 4; rm_index++) {
            // special operands crossed
            for (size_t i = 0; i < SPECIAL_COUNT; i++) {
                for (size_t j = 0; j < SPECIAL_COUNT; j++) {
                    size_t k_count = triple ? SPECIAL_COUNT : 1;
                    for (size_t k = 0; k < k_count; k++) {
                        emit(op, rm_index, special_operands[i], special_operands[j],
                             triple ? special_operands[k] : 0x3F800000);
                    }
                }
            }

            // random operands
            for (long n = 0; n < random_count; n++) {
                uint32_t a, b, c;
                random_operands(op, &a, &b, &c);
                emit(op, rm_index, a, b, c);
            }
        }
    }
    return 0;
}
