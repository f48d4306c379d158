// ============================================================================
// fma_booth_multiplier.v  Radix-4 Booth significand multiplier, carry-save
// ============================================================================

module fma_booth_multiplier (
    input  wire [23:0] multiplicand,
    input  wire [23:0] multiplier,
    output wire [47:0] sum_vector,
    output wire [47:0] carry_vector,
    output wire        carry_fix
);

    // Booth groups overlap by one bit, with a zero below bit 0
    wire [26:0] recoded = {2'b00, multiplier, 1'b0};

    wire [11:0] negative;
    wire [48:0] row [0:12];

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each row is a digit times the multiplicand, inverted when the digit is
    // negative. The +1 that completes a negative row goes into the next row,
    // in the free column below that row's body, and the sign extension is
    // folded into constant ones. The last digit is 0 or 1 and has no sign.
    genvar digit;
    generate
        for (digit = 0; digit < 13; digit = digit + 1) begin : booth_row
            wire [2:0]  group     = recoded[2*digit+2:2*digit];
            wire        times_one = group[1] ^ group[0];
            wire        times_two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            wire [24:0] selected  = ({25{times_one}} & {1'b0, multiplicand}) | ({25{times_two}} & {multiplicand, 1'b0});
            wire [24:0] body      = selected ^ {25{group[2]}};

            if (digit < 12) begin : sign
                assign negative[digit] = group[2];
            end

            if (digit == 0) begin : first
                assign row[digit] = {21'd0, ~group[2], group[2], group[2], body};
            end else if (digit < 12) begin : middle
                assign row[digit] = ({22'd0, 1'b1, ~group[2], body} << (2 * digit))
                                  | ({48'd0, negative[digit-1]} << (2 * digit - 2));
            end else begin : last
                assign row[digit] = ({24'd0, body} << 24)
                                  | ({48'd0, negative[digit-1]} << 22);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Carry-save tree, 13 rows to 2
    // ------------------------------------------------------------------------

    wire [48:0] level1_sum [0:3];
    wire [48:0] level1_carry [0:3];
    wire [48:0] level2_sum [0:2];
    wire [48:0] level2_carry [0:2];
    wire [48:0] level3_sum [0:1];
    wire [48:0] level3_carry [0:1];
    wire [48:0] level4_sum;
    wire [48:0] level4_carry;
    wire [48:0] final_sum;
    wire [48:0] final_carry;

    // Level 1
    genvar triple;
    generate
        for (triple = 0; triple < 4; triple = triple + 1) begin : level1
            fma_compressor #(.WIDTH(49)) u_csa (
                .in_a  (row[3*triple]),
                .in_b  (row[3*triple+1]),
                .in_c  (row[3*triple+2]),
                .sum   (level1_sum[triple]),
                .carry (level1_carry[triple])
            );
        end
    endgenerate

    // Level 2
    fma_compressor #(.WIDTH(49)) u_level2_0 (
        .in_a  (level1_sum[0]),
        .in_b  (level1_carry[0]),
        .in_c  (level1_sum[1]),
        .sum   (level2_sum[0]),
        .carry (level2_carry[0])
    );

    fma_compressor #(.WIDTH(49)) u_level2_1 (
        .in_a  (level1_carry[1]),
        .in_b  (level1_sum[2]),
        .in_c  (level1_carry[2]),
        .sum   (level2_sum[1]),
        .carry (level2_carry[1])
    );

    fma_compressor #(.WIDTH(49)) u_level2_2 (
        .in_a  (level1_sum[3]),
        .in_b  (level1_carry[3]),
        .in_c  (row[12]),
        .sum   (level2_sum[2]),
        .carry (level2_carry[2])
    );

    // Level 3
    fma_compressor #(.WIDTH(49)) u_level3_0 (
        .in_a  (level2_sum[0]),
        .in_b  (level2_carry[0]),
        .in_c  (level2_sum[1]),
        .sum   (level3_sum[0]),
        .carry (level3_carry[0])
    );

    fma_compressor #(.WIDTH(49)) u_level3_1 (
        .in_a  (level2_carry[1]),
        .in_b  (level2_sum[2]),
        .in_c  (level2_carry[2]),
        .sum   (level3_sum[1]),
        .carry (level3_carry[1])
    );

    // Level 4
    fma_compressor #(.WIDTH(49)) u_level4 (
        .in_a  (level3_sum[0]),
        .in_b  (level3_carry[0]),
        .in_c  (level3_sum[1]),
        .sum   (level4_sum),
        .carry (level4_carry)
    );

    // Level 5
    fma_compressor #(.WIDTH(49)) u_level5 (
        .in_a  (level4_sum),
        .in_b  (level4_carry),
        .in_c  (level3_carry[1]),
        .sum   (final_sum),
        .carry (final_carry)
    );

    // ------------------------------------------------------------------------
    // Wrap correction
    // ------------------------------------------------------------------------

    // The pair adds to the product modulo 2^49. When exactly one of the two
    // top bits is set, the low 48 bits overstate the product by 2^48, which
    // the merge in the next stage subtracts.
    assign sum_vector   = final_sum[47:0];
    assign carry_vector = final_carry[47:0];
    assign carry_fix    = final_sum[48] ^ final_carry[48];

endmodule
