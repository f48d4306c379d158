// ============================================================================
// divsqrt_unpack.v  Operand fields and classification
// ============================================================================

module divsqrt_unpack (
    input  wire [31:0] operand,
    output wire        sign,
    output wire        is_zero,
    output wire        is_inf,
    output wire        is_nan,
    output wire        is_snan,
    output wire [9:0]  exponent,
    output wire [23:0] significand
);

    wire [7:0]  exp_field  = operand[30:23];
    wire [22:0] frac_field = operand[22:0];

    assign sign    = operand[31];
    assign is_zero = operand[30:0] == 31'd0;
    assign is_inf  = (exp_field == 8'hFF) & (frac_field == 23'd0);
    assign is_nan  = (exp_field == 8'hFF) & (frac_field != 23'd0);
    assign is_snan = is_nan & ~frac_field[22];

    // A subnormal takes the exponent of the smallest normal and no hidden bit
    assign exponent    = (exp_field == 8'd0) ? 10'd1 : {2'b00, exp_field};
    assign significand = {exp_field != 8'd0, frac_field};

endmodule
