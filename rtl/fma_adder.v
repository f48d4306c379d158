// ============================================================================
// fma_adder.v  Product and addend merge, add and magnitude
// ============================================================================

module fma_adder (
    input  wire [47:0] product_sum,
    input  wire [47:0] product_carry,
    input  wire        carry_fix,
    input  wire [76:0] addend,
    input  wire        subtract,
    output wire [77:0] magnitude,
    output wire        negative,
    output wire [79:0] merged_sum,
    output wire [79:0] merged_carry
);

    // ------------------------------------------------------------------------
    // 3:2 merge
    // ------------------------------------------------------------------------

    // The addend sign fills bit 77 and two more bits above the window, so that
    // the merged pair keeps the signed value of the sum, which the
    // anticipator relies on.
    wire [79:0] product_high = {{29{carry_fix}}, product_sum, 3'd0};
    wire [79:0] product_low  = {29'd0, product_carry, 3'd0};
    wire [79:0] addend_wide  = {{3{subtract}}, addend};
    wire [79:0] merge_carry;

    fma_compressor #(.WIDTH(80)) u_merge (
        .in_a  (product_high),
        .in_b  (product_low),
        .in_c  (addend_wide),
        .sum   (merged_sum),
        .carry (merge_carry)
    );

    // The free carry LSB takes the +1 of the two's complement addend.
    assign merged_carry = {merge_carry[79:1], subtract};

    // ------------------------------------------------------------------------
    // Add
    // ------------------------------------------------------------------------

    wire [77:0] total_base = merged_sum[77:0] + merge_carry[77:0];
    wire [77:0] total      = merged_sum[77:0] + merged_carry[77:0];

    // A negative difference is -(P - C) = ~(P - C - 1), so it needs no increment.
    assign negative  = subtract & total_base[77];
    assign magnitude = negative ? ~total_base : total;

endmodule
