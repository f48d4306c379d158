// ============================================================================
// fma_sum_harness.v  S1 datapath feeding the S2 adder, unregistered
// ============================================================================

// Every S1 register of the FMA loads from this logic under one enable, and
// s1_subtract is the same signal that inverts the addend, so the outputs
// here cover every S2 input that a valid op can see.
module fma_sum_harness (
    input  wire [23:0] multiplicand,
    input  wire [23:0] multiplier,
    input  wire [23:0] addend_significand,
    input  wire [9:0]  align_shift,
    input  wire        addend_anchor,
    input  wire        subtract,
    output wire [77:0] magnitude,
    output wire        negative,
    output wire [79:0] merged_sum,
    output wire [79:0] merged_carry
);

    wire [47:0] product_sum;
    wire [47:0] product_carry;
    wire        carry_fix;
    wire [76:0] aligned_addend;

    fma_booth_multiplier u_multiplier (
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .sum_vector   (product_sum),
        .carry_vector (product_carry),
        .carry_fix    (carry_fix)
    );

    fma_align u_align (
        .significand (addend_significand),
        .shift       (align_shift),
        .anchor      (addend_anchor),
        .invert      (subtract),
        .aligned     (aligned_addend)
    );

    fma_adder u_adder (
        .product_sum   (product_sum),
        .product_carry (product_carry),
        .carry_fix     (carry_fix),
        .addend        (aligned_addend),
        .subtract      (subtract),
        .magnitude     (magnitude),
        .negative      (negative),
        .merged_sum    (merged_sum),
        .merged_carry  (merged_carry)
    );

endmodule
