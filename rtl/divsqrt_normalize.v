// ============================================================================
// divsqrt_normalize.v  Leading-one shift of a significand
// ============================================================================

module divsqrt_normalize (
    input  wire [23:0] significand,
    output wire [23:0] normalized,
    output reg  [4:0]  leading_zeros
);

    integer index;

    always @(*) begin
        leading_zeros = 5'd0;
        for (index = 0; index < 24; index = index + 1)
            if (significand[index])
                leading_zeros = 5'd23 - index[4:0];
    end

    assign normalized = significand << leading_zeros;

endmodule
