// ============================================================================
// fma_round.v  Rounding, exceptions and packing of the FMA result
// ============================================================================

module fma_round (
    input  wire [23:0] significand,
    input  wire        round_bit,
    input  wire        tail_bit,
    input  wire        sticky_bit,
    input  wire [9:0]  exponent,
    input  wire        sign,
    input  wire [2:0]  rm,
    input  wire        special_nan,
    input  wire        special_inf,
    input  wire        special_sign,
    input  wire        invalid,
    output reg  [31:0] result,
    output reg  [4:0]  flags
);

    `include "smelt_defs.vh"

    // ------------------------------------------------------------------------
    // Increment
    // ------------------------------------------------------------------------

    wire inexact = round_bit | tail_bit | sticky_bit;

    reg round_up;

    always @(*) begin
        case (rm)
            RM_RNE:  round_up = round_bit & (tail_bit | sticky_bit | significand[0]);
            RM_RDN:  round_up = inexact & sign;
            RM_RUP:  round_up = inexact & ~sign;
            RM_RMM:  round_up = round_bit;
            default: round_up = 1'b0;
        endcase
    end

    wire [24:0] incremented = {1'b0, significand} + {24'd0, round_up};
    wire        carry_out   = incremented[24];
    wire        hidden      = incremented[24] | incremented[23];
    wire [22:0] fraction    = carry_out ? 23'd0 : incremented[22:0];
    wire [9:0]  exponent_up = exponent + {9'd0, carry_out};

    // ------------------------------------------------------------------------
    // Tininess after rounding
    // ------------------------------------------------------------------------

    // Only a subnormal of all ones can reach the smallest normal. With an
    // unbounded exponent it keeps one more bit, so the round bit becomes its
    // LSB and the tail bit its round bit.
    reg unbounded_up;

    always @(*) begin
        case (rm)
            RM_RNE:  unbounded_up = tail_bit;
            RM_RDN:  unbounded_up = (tail_bit | sticky_bit) & sign;
            RM_RUP:  unbounded_up = (tail_bit | sticky_bit) & ~sign;
            RM_RMM:  unbounded_up = tail_bit;
            default: unbounded_up = 1'b0;
        endcase
    end

    wire reaches_normal = (significand[22:0] == 23'h7FFFFF) & round_bit & unbounded_up;
    wire tiny           = ~significand[23] & ~reaches_normal;

    // ------------------------------------------------------------------------
    // Overflow
    // ------------------------------------------------------------------------

    wire overflow = hidden & (exponent_up >= 10'd255);

    reg toward_zero;

    always @(*) begin
        case (rm)
            RM_RTZ:  toward_zero = 1'b1;
            RM_RDN:  toward_zero = ~sign;
            RM_RUP:  toward_zero = sign;
            default: toward_zero = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Pack
    // ------------------------------------------------------------------------

    wire [7:0] exponent_field = hidden ? exponent_up[7:0] : 8'd0;

    always @(*) begin
        if (special_nan) begin
            result = CANONICAL_NAN;
            flags  = {invalid, 4'b0000};
        end else if (special_inf) begin
            result = {special_sign, 8'hFF, 23'd0};
            flags  = 5'b00000;
        end else if (overflow) begin
            result = toward_zero ? {sign, 31'h7F7FFFFF} : {sign, 31'h7F800000};
            flags  = 5'b00101;
        end else begin
            result = {sign, exponent_field, fraction};
            flags  = {3'b000, tiny & inexact, inexact};
        end
    end

endmodule
