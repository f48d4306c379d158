// ============================================================================
// divsqrt_round.v  Denormalize, round and pack the quotient or root
// ============================================================================

module divsqrt_round (
    input  wire        sign,
    input  wire [9:0]  exponent,
    input  wire [24:0] quotient,
    input  wire        remainder_nonzero,
    input  wire [2:0]  rm,
    output reg  [31:0] result,
    output wire        overflow,
    output wire        underflow,
    output wire        inexact
);

    `include "smelt_defs.vh"

    // Exponent range
    wire exponent_negative = exponent[9];
    wire exponent_zero     = exponent == 10'd0;
    wire subnormal         = exponent_negative | exponent_zero;
    wire exponent_too_big  = ~exponent_negative & (exponent >= 10'd255);

    // Denormalize by 1 - exponent, clamped where every bit is already sticky
    wire [9:0] shift_full = 10'd1 - exponent;
    wire [4:0] shift      = ~subnormal ? 5'd0
                          : (shift_full > 10'd26) ? 5'd26 : shift_full[4:0];

    wire [50:0] shifted    = {quotient, 26'd0} >> shift;
    wire [23:0] mantissa   = shifted[50:27];
    wire        guard      = shifted[26];
    wire        sticky     = (shifted[25:0] != 26'd0) | remainder_nonzero;

    assign inexact = guard | sticky;

    // Rounding increment
    reg round_up;

    always @(*) begin
        case (rm)
            RM_RNE:  round_up = guard & (sticky | mantissa[0]);
            RM_RDN:  round_up = inexact & sign;
            RM_RUP:  round_up = inexact & ~sign;
            RM_RMM:  round_up = guard;
            default: round_up = 1'b0;
        endcase
    end

    // Tininess after rounding. Only a value just below the smallest normal
    // can round up to it, when the unshifted quotient rounds to 2.0.
    wire unshifted_guard  = quotient[0];
    wire unshifted_inexact = quotient[0] | remainder_nonzero;
    reg  unshifted_round_up;

    always @(*) begin
        case (rm)
            RM_RNE:  unshifted_round_up = unshifted_guard & (remainder_nonzero | quotient[1]);
            RM_RDN:  unshifted_round_up = unshifted_inexact & sign;
            RM_RUP:  unshifted_round_up = unshifted_inexact & ~sign;
            RM_RMM:  unshifted_round_up = unshifted_guard;
            default: unshifted_round_up = 1'b0;
        endcase
    end

    wire reaches_normal = exponent_zero & (quotient[24:1] == 24'hFFFFFF) & unshifted_round_up;
    wire tiny           = subnormal & ~reaches_normal;

    // Pack, letting a mantissa carry step the exponent
    wire [7:0]  exponent_field = subnormal ? 8'd0 : exponent[7:0];
    wire [30:0] packed_value   = {exponent_field, mantissa[22:0]} + {30'd0, round_up};

    assign overflow  = exponent_too_big | (packed_value[30:23] == 8'hFF);
    assign underflow = tiny & inexact;

    // Overflow goes to infinity or the largest finite value by mode
    reg overflow_to_infinity;

    always @(*) begin
        case (rm)
            RM_RTZ:  overflow_to_infinity = 1'b0;
            RM_RDN:  overflow_to_infinity = sign;
            RM_RUP:  overflow_to_infinity = ~sign;
            default: overflow_to_infinity = 1'b1;
        endcase
    end

    always @(*) begin
        if (overflow & overflow_to_infinity)
            result = {sign, 8'hFF, 23'd0};
        else if (overflow)
            result = {sign, 8'hFE, 23'h7FFFFF};
        else
            result = {sign, packed_value};
    end

endmodule
