// ============================================================================
// edge_clock.v  Free-running clock and start-up flag for proofs
// ============================================================================

// settling is high for the first three steps, while the edge detectors of
// the step model still hold their free start values.
module edge_clock (
    output reg  core_clk,
    output wire settling
);

    reg [1:0] age;

    initial core_clk = 1'b1;
    initial age      = 2'd0;

    always @($global_clock) begin
        core_clk <= !core_clk;
        if (age != 2'd3)
            age <= age + 2'd1;
    end

    assign settling = age != 2'd3;

endmodule
