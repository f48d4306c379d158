// ============================================================================
// fma_align.v  Addend alignment shifter with sticky
// ============================================================================

module fma_align (
    input  wire [23:0] significand,
    input  wire [9:0]  shift,
    input  wire        anchor,
    input  wire        invert,
    output wire [76:0] aligned
);

    // ------------------------------------------------------------------------
    // Range of the shift
    // ------------------------------------------------------------------------

    // The shifter takes the low bits of the raw amount at once, and the two
    // ends of the range are selected after it.
    wire saturate = ~anchor & ~shift[9] & (shift >= 10'd77);

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Unshifted, the addend sits at window bits 76:53
    wire [76:0] shifted = {significand, 53'd0} >> shift[6:0];

    // Addend bit j leaves the window when the shift exceeds 53 + j, so the
    // sticky is formed beside the shifter from a mask.
    wire [23:0] lost_mask;

    genvar position;
    generate
        for (position = 0; position < 24; position = position + 1) begin : sticky_mask
            assign lost_mask[position] = shift[6:0] > (7'd53 + position);
        end
    endgenerate

    wire sticky = |(significand & lost_mask);
    wire nonzero    = |significand;

    // ------------------------------------------------------------------------
    // Select and invert
    // ------------------------------------------------------------------------

    // Bits shifted out are folded into the window LSB, which lies below the
    // round position whenever nonzero bit is lost.
    reg [76:0] window;

    always @(*) begin
        if (anchor) begin
            window = {significand, 53'd0};
        end else if (saturate) begin
            window = {76'd0, nonzero};
        end else begin
            window = {shifted[76:1], shifted[0] | sticky};
        end
    end

    assign aligned = window ^ {77{invert}};

endmodule
