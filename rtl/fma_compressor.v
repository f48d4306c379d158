// ============================================================================
// fma_compressor.v  Row of 3:2 carry-save adders
// ============================================================================

module fma_compressor #(
    parameter WIDTH = 49
) (
    input  wire [WIDTH-1:0] in_a,
    input  wire [WIDTH-1:0] in_b,
    input  wire [WIDTH-1:0] in_c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

    // The carry out of the top column is dropped, so the row adds modulo 2^WIDTH.
    assign sum   = in_a ^ in_b ^ in_c;
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
