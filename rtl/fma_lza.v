// ============================================================================
// fma_lza.v  Leading-zero anticipator for the 78-bit sum
// ============================================================================

module fma_lza (
    input  wire [79:0] operand_a,
    input  wire [79:0] operand_b,
    input  wire [6:0]  limit,
    output wire [6:0]  count
);

    // ------------------------------------------------------------------------
    // Indicator
    // ------------------------------------------------------------------------

    // Leading-digit indicator after Schmookler and Nowka
    wire [79:0] toggle     = operand_a ^ operand_b;
    wire [79:0] both_set   = operand_a & operand_b;
    wire [79:0] both_clear = ~(operand_a | operand_b);

    wire [79:0] toggle_above = {1'b0, toggle[79:1]};
    wire [79:0] set_below    = {both_set[78:0], 1'b0};
    wire [79:0] clear_below  = {both_clear[78:0], 1'b1};

    wire [79:0] indicator = (toggle_above & ((both_set & ~clear_below) | (both_clear & ~set_below)))
                          | (~toggle_above & ((both_clear & ~clear_below) | (both_set & ~set_below)));

    // The sum never needs more than bits 77:0, so a mark in the two sign bits
    // above is taken as bit 77.
    wire [77:0] folded = {indicator[79] | indicator[78] | indicator[77], indicator[76:0]};

    // A mark at the limit makes the count come out as the smaller of the
    // two, so the normalization shift needs no compare.
    wire [77:0] limit_mark;

    genvar position;
    generate
        for (position = 0; position < 78; position = position + 1) begin : mark
            assign limit_mark[position] = limit == (7'd77 - position);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Leading-zero count tree
    // ------------------------------------------------------------------------

    // A stop bit below the 78 positions limits the count to 78.
    wire [127:0] leaves = {folded | limit_mark, 1'b1, 49'd0};

    // Level k holds one node for every 2^k leaves. The upper child of node n
    // is 2n+1, and taking the lower child adds the upper child's width to the
    // count.
    genvar level;
    genvar node;
    generate
        for (level = 0; level < 8; level = level + 1) begin : tree
            wire [(128 >> level)-1:0]   found;
            wire [(128 >> level)*7-1:0] counts;

            if (level == 0) begin : leaf
                assign found  = leaves;
                assign counts = {896{1'b0}};
            end else begin : merge
                for (node = 0; node < (128 >> level); node = node + 1) begin : pair
                    wire       upper_found = tree[level-1].found[2*node+1];
                    wire [6:0] upper_count = tree[level-1].counts[(2*node+1)*7 +: 7];
                    wire [6:0] lower_count = tree[level-1].counts[(2*node)*7 +: 7];

                    assign found[node]         = upper_found | tree[level-1].found[2*node];
                    assign counts[node*7 +: 7] = upper_found ? upper_count : (lower_count | (7'd1 << (level - 1)));
                end
            end
        end
    endgenerate

    assign count = tree[7].counts;

endmodule
