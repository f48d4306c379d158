// ============================================================================
// side_pipe.v  Compare, min/max and integer conversion path
// ============================================================================

module side_pipe (
    input  wire        clk,
    input  wire        advance,
    input  wire [4:0]  s0_opcode,
    input  wire [2:0]  s0_rm,
    input  wire [31:0] s0_a,
    input  wire [31:0] s0_b,
    output wire [31:0] s4_result,
    output wire [4:0]  s4_flags
);

    `include "smelt_defs.vh"

    localparam [1:0] KIND_FINAL    = 2'd0;
    localparam [1:0] KIND_TO_INT   = 2'd1;
    localparam [1:0] KIND_TO_FLOAT = 2'd2;

    // ========================================================================
    // S0  Classify, compare and prepare conversions
    // ========================================================================

    // Operand fields
    wire        sign_a = s0_a[31];
    wire [7:0]  exp_a  = s0_a[30:23];
    wire [22:0] frac_a = s0_a[22:0];
    wire        sign_b = s0_b[31];
    wire [7:0]  exp_b  = s0_b[30:23];
    wire [22:0] frac_b = s0_b[22:0];

    wire nan_a    = (exp_a == 8'hFF) & (frac_a != 23'd0);
    wire nan_b    = (exp_b == 8'hFF) & (frac_b != 23'd0);
    wire snan_a   = nan_a & ~frac_a[22];
    wire snan_b   = nan_b & ~frac_b[22];
    wire any_nan  = nan_a | nan_b;
    wire any_snan = snan_a | snan_b;

    // Ordering
    wire both_zero         = (s0_a[30:0] == 31'd0) & (s0_b[30:0] == 31'd0);
    wire magnitude_equal   = s0_a[30:0] == s0_b[30:0];
    wire magnitude_less    = s0_a[30:0] < s0_b[30:0];
    wire magnitude_greater = ~magnitude_less & ~magnitude_equal;
    wire bits_equal        = magnitude_equal & (sign_a == sign_b);

    // Min and max order -0 below +0, so zeros of both signs are not merged here.
    wire ordered_less = (sign_a & ~sign_b)
                      | (~sign_a & ~sign_b & magnitude_less)
                      | (sign_a & sign_b & magnitude_greater);
    wire compare_less  = ordered_less & ~both_zero;
    wire compare_equal = bits_equal | both_zero;

    // Min and max
    reg [31:0] min_max_result;

    always @(*) begin
        if (nan_a & nan_b)
            min_max_result = CANONICAL_NAN;
        else if (nan_a)
            min_max_result = s0_b;
        else if (nan_b)
            min_max_result = s0_a;
        else if ((s0_opcode == OP_FMIN) == ordered_less)
            min_max_result = s0_a;
        else
            min_max_result = s0_b;
    end

    // Float to integer
    wire        to_unsigned      = s0_opcode == OP_FCVT_WU_S;
    wire [23:0] significand_a    = {exp_a != 8'd0, frac_a};
    wire [7:0]  right_shift_full = 8'd158 - exp_a;
    wire [5:0]  right_shift      = (exp_a <= 8'd125) ? 6'd33 : right_shift_full[5:0];

    // Every out-of-range case except a negative unsigned result is known here.
    // The negative unsigned case depends on rounding and is settled in S2.
    wire positive_overflow = ~sign_a & (exp_a >= (to_unsigned ? 8'd159 : 8'd158));
    wire negative_overflow = sign_a & (to_unsigned ? (exp_a >= 8'd127)
                                                   : ((exp_a > 8'd158) | ((exp_a == 8'd158) & (frac_a != 23'd0))));
    wire to_int_saturate   = nan_a | positive_overflow | negative_overflow;
    wire [31:0] saturated  = (nan_a | positive_overflow) ? (to_unsigned ? 32'hFFFFFFFF : 32'h7FFFFFFF)
                                                         : (to_unsigned ? 32'h00000000 : 32'h80000000);

    // Integer to float
    wire        from_signed   = s0_opcode == OP_FCVT_S_W;
    wire        int_negative  = from_signed & s0_a[31];
    wire [31:0] int_magnitude = int_negative ? (32'd0 - s0_a) : s0_a;
    reg  [4:0]  int_leading_zeros;
    integer     index;

    always @(*) begin
        int_leading_zeros = 5'd0;
        for (index = 0; index < 32; index = index + 1)
            if (int_magnitude[index])
                int_leading_zeros = 5'd31 - index[4:0];
    end

    // Operation decode
    reg [1:0]  s0_kind;
    reg [32:0] s0_data;
    reg [5:0]  s0_shift;
    reg        s0_sign;
    reg        s0_invalid;

    always @(*) begin
        s0_kind    = KIND_FINAL;
        s0_data    = {1'b0, CANONICAL_NAN};
        s0_shift   = 6'd0;
        s0_sign    = 1'b0;
        s0_invalid = 1'b1;
        if (s0_rm <= RM_RMM) begin
            case (s0_opcode)
                OP_FMIN, OP_FMAX: begin
                    s0_data    = {1'b0, min_max_result};
                    s0_invalid = any_snan;
                end
                OP_FEQ: begin
                    s0_data    = {32'd0, ~any_nan & compare_equal};
                    s0_invalid = any_snan;
                end
                OP_FLT: begin
                    s0_data    = {32'd0, ~any_nan & compare_less};
                    s0_invalid = any_nan;
                end
                OP_FLE: begin
                    s0_data    = {32'd0, ~any_nan & (compare_less | compare_equal)};
                    s0_invalid = any_nan;
                end
                OP_FCVT_W_S, OP_FCVT_WU_S: begin
                    if (to_int_saturate) begin
                        s0_data    = {1'b0, saturated};
                    end else begin
                        s0_kind    = KIND_TO_INT;
                        s0_data    = {significand_a, 9'd0};
                        s0_shift   = right_shift;
                        s0_sign    = sign_a;
                        s0_invalid = 1'b0;
                    end
                end
                OP_FCVT_S_W, OP_FCVT_S_WU: begin
                    s0_invalid = 1'b0;
                    if (int_magnitude == 32'd0) begin
                        s0_data    = 33'd0;
                    end else begin
                        s0_kind    = KIND_TO_FLOAT;
                        s0_data    = {1'b0, int_magnitude};
                        s0_shift   = {1'b0, int_leading_zeros};
                        s0_sign    = int_negative;
                    end
                end
                default: begin
                    s0_data    = {1'b0, CANONICAL_NAN};
                    s0_invalid = 1'b1;
                end
            endcase
        end
    end

    // S1 registers
    reg [1:0]  s1_kind;
    reg [2:0]  s1_rm;
    reg        s1_unsigned;
    reg        s1_sign;
    reg [32:0] s1_data;
    reg [5:0]  s1_shift;
    reg        s1_invalid;

    always @(posedge clk) begin
        if (advance) begin
            s1_kind     <= s0_kind;
            s1_rm       <= s0_rm;
            s1_unsigned <= to_unsigned;
            s1_sign     <= s0_sign;
            s1_data     <= s0_data;
            s1_shift    <= s0_shift;
            s1_invalid  <= s0_invalid;
        end
    end

    // ========================================================================
    // S1  Align and decide rounding
    // ========================================================================

    // Float to integer keeps 32 integer bits and a round bit, the rest is sticky
    wire [65:0] to_int_aligned = {s1_data, 33'd0} >> s1_shift;

    // Integer to float puts the leading one at bit 31
    wire [31:0] to_float_normalized = s1_data[31:0] << s1_shift[4:0];

    reg [32:0] s1_next_data;
    reg        lsb;
    reg        guard;
    reg        sticky;

    always @(*) begin
        s1_next_data = s1_data;
        lsb          = 1'b0;
        guard        = 1'b0;
        sticky       = 1'b0;
        if (s1_kind == KIND_TO_INT) begin
            s1_next_data = to_int_aligned[65:33];
            lsb          = to_int_aligned[34];
            guard        = to_int_aligned[33];
            sticky       = to_int_aligned[32:0] != 33'd0;
        end else if (s1_kind == KIND_TO_FLOAT) begin
            s1_next_data = {1'b0, to_float_normalized};
            lsb          = to_float_normalized[8];
            guard        = to_float_normalized[7];
            sticky       = to_float_normalized[6:0] != 7'd0;
        end
    end

    // Rounding increment of the magnitude
    wire inexact = guard | sticky;
    reg  round_up;

    always @(*) begin
        case (s1_rm)
            RM_RNE:  round_up = guard & (sticky | lsb);
            RM_RDN:  round_up = inexact & s1_sign;
            RM_RUP:  round_up = inexact & ~s1_sign;
            RM_RMM:  round_up = guard;
            default: round_up = 1'b0;
        endcase
    end

    // S2 registers
    reg [1:0]  s2_kind;
    reg        s2_unsigned;
    reg        s2_sign;
    reg [32:0] s2_data;
    reg        s2_round_up;
    reg        s2_inexact;
    reg [4:0]  s2_leading_zeros;
    reg        s2_invalid;

    always @(posedge clk) begin
        if (advance) begin
            s2_kind          <= s1_kind;
            s2_unsigned      <= s1_unsigned;
            s2_sign          <= s1_sign;
            s2_data          <= s1_next_data;
            s2_round_up      <= round_up;
            s2_inexact       <= inexact;
            s2_leading_zeros <= s1_shift[4:0];
            s2_invalid       <= s1_invalid;
        end
    end

    // ========================================================================
    // S2  Increment, saturate and pack
    // ========================================================================

    // Float to integer negates with the increment folded in, as -(W + r) = ~W + ~r
    wire [31:0] int_magnitude_bits = s2_data[32:1];
    wire [31:0] int_addend         = {32{s2_sign}} ^ int_magnitude_bits;
    wire        int_carry          = s2_sign ^ s2_round_up;
    wire [31:0] int_signed         = int_addend + {31'd0, int_carry};
    wire        int_invalid        = s2_unsigned & s2_sign & ((int_magnitude_bits != 32'd0) | s2_round_up);

    // Integer to float
    wire [7:0]  float_exponent = 8'd158 - {3'd0, s2_leading_zeros};
    wire [30:0] float_packed   = {float_exponent, s2_data[30:8]} + {30'd0, s2_round_up};

    // Only NV and NX can be raised on this path
    reg [31:0] s2_result;
    reg        s2_result_invalid;
    reg        s2_result_inexact;

    always @(*) begin
        s2_result         = s2_data[31:0];
        s2_result_invalid = s2_invalid;
        s2_result_inexact = 1'b0;
        if (s2_kind == KIND_TO_INT) begin
            if (int_invalid) begin
                s2_result         = 32'd0;
                s2_result_invalid = 1'b1;
            end else if (s2_unsigned & s2_sign) begin
                s2_result         = 32'd0;
                s2_result_inexact = s2_inexact;
            end else begin
                s2_result         = int_signed;
                s2_result_inexact = s2_inexact;
            end
        end else if (s2_kind == KIND_TO_FLOAT) begin
            s2_result         = {s2_sign, float_packed};
            s2_result_inexact = s2_inexact;
        end
    end

    // S3 registers
    reg [31:0] s3_result;
    reg        s3_invalid;
    reg        s3_inexact;

    always @(posedge clk) begin
        if (advance) begin
            s3_result  <= s2_result;
            s3_invalid <= s2_result_invalid;
            s3_inexact <= s2_result_inexact;
        end
    end

    assign s4_result = s3_result;
    assign s4_flags  = {s3_invalid, 3'b000, s3_inexact};

endmodule
