// ============================================================================
// fma_normalize.v  Normalization shift with subnormal limit
// ============================================================================

module fma_normalize (
    input  wire [77:0] magnitude,
    input  wire [6:0]  count,
    input  wire [6:0]  limit,
    input  wire [9:0]  exponent_base,
    output reg  [23:0] significand,
    output reg         round_bit,
    output reg         tail_bit,
    output reg         sticky_bit,
    output reg  [9:0]  exponent
);

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // The count is already capped at the limit, where the exponent reaches 1,
    // so a tiny result comes out denormalized.
    wire limited = count == limit;

    wire [78:0] shifted = {1'b0, magnitude} << count;

    wire [9:0] exponent_shifted = exponent_base - {3'd0, count};

    // ------------------------------------------------------------------------
    // One-bit correction
    // ------------------------------------------------------------------------

    // The anticipated count is off by at most one either way. A leading one
    // left in bit 78 or bit 76 is moved to bit 77 here.
    wire overshoot  = shifted[78];
    wire undershoot = ~shifted[78] & ~shifted[77] & ~limited;
    wire low_sticky = |shifted[50:0];

    always @(*) begin
        if (overshoot) begin
            significand = shifted[78:55];
            round_bit   = shifted[54];
            tail_bit    = shifted[53];
            sticky_bit  = shifted[52] | shifted[51] | low_sticky;
            exponent    = exponent_shifted + 10'd1;
        end else if (undershoot) begin
            significand = shifted[76:53];
            round_bit   = shifted[52];
            tail_bit    = shifted[51];
            sticky_bit  = low_sticky;
            exponent    = exponent_shifted - 10'd1;
        end else begin
            significand = shifted[77:54];
            round_bit   = shifted[53];
            tail_bit    = shifted[52];
            sticky_bit  = shifted[51] | low_sticky;
            exponent    = exponent_shifted;
        end
    end

endmodule
