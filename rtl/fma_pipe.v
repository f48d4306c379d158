// ============================================================================
// fma_pipe.v  Fused multiply-add datapath
// ============================================================================

module fma_pipe (
    input  wire        clk,
    input  wire        advance,
    input  wire [4:0]  s0_opcode,
    input  wire [2:0]  s0_rm,
    input  wire [31:0] s0_a,
    input  wire [31:0] s0_b,
    input  wire [31:0] s0_c,
    output wire [31:0] s4_result,
    output wire [4:0]  s4_flags
);

    `include "smelt_defs.vh"

    // ========================================================================
    // S1  Operand mapping, product and addend alignment
    // ========================================================================

    // Operation mapping
    wire add_class = (s0_opcode == OP_FADD) | (s0_opcode == OP_FSUB);
    wire multiply  = s0_opcode == OP_FMUL;

    wire negate_product = (s0_opcode == OP_FNMSUB) | (s0_opcode == OP_FNMADD);
    wire negate_addend  = (s0_opcode == OP_FMSUB) | (s0_opcode == OP_FNMADD) | (s0_opcode == OP_FSUB);

    // Unpack
    wire [7:0]  exponent_a = s0_a[30:23];
    wire [7:0]  exponent_b = s0_b[30:23];
    wire [7:0]  exponent_c = s0_c[30:23];
    wire [22:0] fraction_a = s0_a[22:0];
    wire [22:0] fraction_b = s0_b[22:0];
    wire [22:0] fraction_c = s0_c[22:0];

    wire [23:0] significand_a = {exponent_a != 8'd0, fraction_a};
    wire [23:0] significand_b = {exponent_b != 8'd0, fraction_b};
    wire [23:0] significand_c = {exponent_c != 8'd0, fraction_c};

    // Subnormals and zeros take exponent 1
    wire [9:0] scale_a = {2'b00, exponent_a[7:1], exponent_a[0] | (exponent_a == 8'd0)};
    wire [9:0] scale_b = {2'b00, exponent_b[7:1], exponent_b[0] | (exponent_b == 8'd0)};
    wire [9:0] scale_c = {2'b00, exponent_c[7:1], exponent_c[0] | (exponent_c == 8'd0)};

    // Operand classes
    wire maximum_a = exponent_a == 8'hFF;
    wire maximum_b = exponent_b == 8'hFF;
    wire maximum_c = exponent_c == 8'hFF;

    wire nan_a  = maximum_a & (fraction_a != 23'd0);
    wire nan_b  = maximum_b & (fraction_b != 23'd0);
    wire nan_c  = maximum_c & (fraction_c != 23'd0);
    wire inf_a  = maximum_a & (fraction_a == 23'd0);
    wire inf_b  = maximum_b & (fraction_b == 23'd0);
    wire inf_c  = maximum_c & (fraction_c == 23'd0);
    wire zero_a = s0_a[30:0] == 31'd0;
    wire zero_b = s0_b[30:0] == 31'd0;

    wire signaling_a = nan_a & ~fraction_a[22];
    wire signaling_b = nan_b & ~fraction_b[22];
    wire signaling_c = nan_c & ~fraction_c[22];

    // ------------------------------------------------------------------------
    // Mapped operands
    // ------------------------------------------------------------------------

    // Add and subtract take b as the addend and 1.0 as the second factor. A
    // multiply adds -0, or +0 in RDN, so that an exact zero product keeps
    // its sign.
    wire [23:0] multiplicand       = add_class ? 24'h800000 : significand_b;
    wire [23:0] addend_significand = add_class ? significand_b
                                   : multiply  ? 24'd0
                                   : significand_c;

    wire factor_nan       = ~add_class & nan_b;
    wire factor_inf       = ~add_class & inf_b;
    wire factor_zero      = ~add_class & zero_b;
    wire factor_signaling = ~add_class & signaling_b;
    wire factor_sign      = ~add_class & s0_b[31];

    wire addend_nan       = add_class ? nan_b       : ~multiply & nan_c;
    wire addend_inf       = add_class ? inf_b       : ~multiply & inf_c;
    wire addend_signaling = add_class ? signaling_b : ~multiply & signaling_c;
    wire addend_raw_sign  = add_class ? s0_b[31]
                          : multiply  ? (s0_rm != RM_RDN)
                          : s0_c[31];

    // Signs
    wire product_sign = s0_a[31] ^ factor_sign ^ negate_product;
    wire addend_sign  = addend_raw_sign ^ negate_addend;
    wire subtract     = product_sign ^ addend_sign;

    // Special results. Infinity times zero is invalid even with a quiet NaN addend.
    wire any_nan        = nan_a | factor_nan | addend_nan;
    wire signaling      = signaling_a | factor_signaling | addend_signaling;
    wire inf_times_zero = (inf_a & factor_zero) | (zero_a & factor_inf);
    wire product_inf    = inf_a | factor_inf;
    wire inf_difference = product_inf & addend_inf & subtract;

    wire special_nan  = any_nan | inf_times_zero | inf_difference;
    wire special_inf  = ~special_nan & (product_inf | addend_inf);
    wire special_sign = product_inf ? product_sign : addend_sign;
    wire invalid      = signaling | inf_times_zero | (inf_difference & ~any_nan);

    // ------------------------------------------------------------------------
    // Exponents and alignment
    // ------------------------------------------------------------------------

    // The product's binary point lies at window bit 49, and the addend is
    // shifted right from bits 76:53 by 27 less the exponent difference. The
    // three forms of the shift are summed side by side to keep the opcode
    // off the adders.
    wire [9:0] shift_fused    = scale_a + scale_b - scale_c - 10'd100;
    wire [9:0] shift_add      = scale_a - scale_b + 10'd27;
    wire [9:0] shift_multiply = scale_a + scale_b - 10'd101;

    wire [9:0] align_shift = add_class ? shift_add
                           : multiply  ? shift_multiply
                           : shift_fused;

    // A zero product, or an addend more than 27 binades above the product,
    // anchors the window on the addend with no shift. The product then lies
    // wholly below the addend's round bit.
    wire product_zero  = zero_a | factor_zero;
    wire addend_anchor = product_zero | align_shift[9] | (align_shift == 10'd0);

    wire [9:0] product_exponent = add_class ? scale_a : scale_a + scale_b - 10'd127;
    wire [9:0] addend_exponent  = add_class ? scale_b
                                : multiply  ? 10'd1
                                : scale_c;

    wire [9:0] window_exponent = addend_anchor ? addend_exponent - 10'd27 : product_exponent;

    // Result exponent of a sum whose leading one sits at window bit 77, and
    // the normalization limit, where the result exponent reaches 1. For every
    // finite operand the base lies in 2..409, so nine bits hold it.
    wire [8:0] exponent_base = window_exponent[8:0] + 9'd28;
    wire [9:0] limit_raw     = window_exponent + 10'd27;

    wire [6:0] limit = limit_raw[9]               ? 7'd0
                     : (limit_raw[8:7] != 2'b00) ? 7'd127
                     : limit_raw[6:0];

    wire [76:0] aligned_addend;

    fma_align u_align (
        .significand (addend_significand),
        .shift       (align_shift),
        .anchor      (addend_anchor),
        .invert      (subtract),
        .aligned     (aligned_addend)
    );

    // Operand a is the one recoded, so that the 1.0 of add and subtract
    // enters as multiplicand data and stays off the Booth select lines.
    wire [47:0] product_sum;
    wire [47:0] product_carry;
    wire        carry_fix;

    fma_booth_multiplier u_multiplier (
        .multiplicand (multiplicand),
        .multiplier   (significand_a),
        .sum_vector   (product_sum),
        .carry_vector (product_carry),
        .carry_fix    (carry_fix)
    );

    // ------------------------------------------------------------------------
    // S1 registers
    // ------------------------------------------------------------------------

    reg [47:0] s1_product_sum;
    reg [47:0] s1_product_carry;
    reg        s1_carry_fix;
    reg [76:0] s1_addend;
    reg        s1_subtract;
    reg        s1_product_sign;
    reg [8:0]  s1_exponent_base;
    reg [6:0]  s1_limit;
    reg [2:0]  s1_rm;
    reg        s1_special_nan;
    reg        s1_special_inf;
    reg        s1_special_sign;
    reg        s1_invalid;

    always @(posedge clk) begin
        if (advance) begin
            s1_product_sum   <= product_sum;
            s1_product_carry <= product_carry;
            s1_carry_fix     <= carry_fix;
            s1_addend        <= aligned_addend;
            s1_subtract      <= subtract;
            s1_product_sign  <= product_sign;
            s1_exponent_base <= exponent_base;
            s1_limit         <= limit;
            s1_rm            <= s0_rm;
            s1_special_nan   <= special_nan;
            s1_special_inf   <= special_inf;
            s1_special_sign  <= special_sign;
            s1_invalid       <= invalid;
        end
    end

    // ========================================================================
    // S2  Merge, add and leading-zero anticipation
    // ========================================================================

    wire [77:0] magnitude;
    wire        negative;
    wire [79:0] merged_sum;
    wire [79:0] merged_carry;
    wire [6:0]  zero_count;

    fma_adder u_adder (
        .product_sum   (s1_product_sum),
        .product_carry (s1_product_carry),
        .carry_fix     (s1_carry_fix),
        .addend        (s1_addend),
        .subtract      (s1_subtract),
        .magnitude     (magnitude),
        .negative      (negative),
        .merged_sum    (merged_sum),
        .merged_carry  (merged_carry)
    );

    fma_lza u_lza (
        .operand_a (merged_sum),
        .operand_b (merged_carry),
        .limit     (s1_limit),
        .count     (zero_count)
    );

    // ------------------------------------------------------------------------
    // S2 registers
    // ------------------------------------------------------------------------

    reg [77:0] s2_magnitude;
    reg [6:0]  s2_zero_count;
    reg        s2_subtract;
    reg        s2_sign;
    reg [8:0]  s2_exponent_base;
    reg [6:0]  s2_limit;
    reg [2:0]  s2_rm;
    reg        s2_special_nan;
    reg        s2_special_inf;
    reg        s2_special_sign;
    reg        s2_invalid;

    always @(posedge clk) begin
        if (advance) begin
            s2_magnitude     <= magnitude;
            s2_zero_count    <= zero_count;
            s2_subtract      <= s1_subtract;
            s2_sign          <= s1_product_sign ^ negative;
            s2_exponent_base <= s1_exponent_base;
            s2_limit         <= s1_limit;
            s2_rm            <= s1_rm;
            s2_special_nan   <= s1_special_nan;
            s2_special_inf   <= s1_special_inf;
            s2_special_sign  <= s1_special_sign;
            s2_invalid       <= s1_invalid;
        end
    end

    // ========================================================================
    // S3  Normalization
    // ========================================================================

    wire [23:0] significand;
    wire        round_bit;
    wire        tail_bit;
    wire        sticky_bit;
    wire [9:0]  exponent;

    fma_normalize u_normalize (
        .magnitude     (s2_magnitude),
        .count         (s2_zero_count),
        .limit         (s2_limit),
        .exponent_base ({1'b0, s2_exponent_base}),
        .significand   (significand),
        .round_bit     (round_bit),
        .tail_bit      (tail_bit),
        .sticky_bit    (sticky_bit),
        .exponent      (exponent)
    );

    // An exact zero from operands of opposite sign is -0 in RDN and +0 otherwise.
    wire exact_zero  = s2_subtract & (s2_magnitude == 78'd0);
    wire result_sign = exact_zero ? (s2_rm == RM_RDN) : s2_sign;

    // ------------------------------------------------------------------------
    // S3 registers
    // ------------------------------------------------------------------------

    reg [23:0] s3_significand;
    reg        s3_round_bit;
    reg        s3_tail_bit;
    reg        s3_sticky_bit;
    reg [9:0]  s3_exponent;
    reg        s3_sign;
    reg [2:0]  s3_rm;
    reg        s3_special_nan;
    reg        s3_special_inf;
    reg        s3_special_sign;
    reg        s3_invalid;

    always @(posedge clk) begin
        if (advance) begin
            s3_significand  <= significand;
            s3_round_bit    <= round_bit;
            s3_tail_bit     <= tail_bit;
            s3_sticky_bit   <= sticky_bit;
            s3_exponent     <= exponent;
            s3_sign         <= result_sign;
            s3_rm           <= s2_rm;
            s3_special_nan  <= s2_special_nan;
            s3_special_inf  <= s2_special_inf;
            s3_special_sign <= s2_special_sign;
            s3_invalid      <= s2_invalid;
        end
    end

    // ========================================================================
    // S4  Rounding and packing
    // ========================================================================

    fma_round u_round (
        .significand  (s3_significand),
        .round_bit    (s3_round_bit),
        .tail_bit     (s3_tail_bit),
        .sticky_bit   (s3_sticky_bit),
        .exponent     (s3_exponent),
        .sign         (s3_sign),
        .rm           (s3_rm),
        .special_nan  (s3_special_nan),
        .special_inf  (s3_special_inf),
        .special_sign (s3_special_sign),
        .invalid      (s3_invalid),
        .result       (s4_result),
        .flags        (s4_flags)
    );

endmodule
