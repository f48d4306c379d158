// ============================================================================
// config_relay.v  Pipeline stage of the configuration paths
// ============================================================================

module config_relay #(
    parameter WIDTH = 12
) (
    input  wire             core_clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    // No reset. The configuration unit drives zeros through every reset,
    // which lasts at least two cycles, and that flushes the stage.
    always @(posedge core_clk) begin
        q <= d;
    end

endmodule
