// ============================================================================
// reset_pipe.v  Internal reset stages 1 to 3
// ============================================================================

module reset_pipe (
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg  [3:0]  group_reset,
    output reg  [31:0] port_reset,
    output reg  [15:0] tile_rst_n
);

    // The stage registers carry the reset itself, so they have none. Each
    // copy is a separate register, to be placed along the route to its
    // consumers, and must be kept through synthesis.
    reg       west_reset;
    reg [3:0] spine_reset;

    integer g;
    integer c;
    integer n;

    // Stage 1, west edge
    always @(posedge core_clk) begin
        west_reset <= ~core_rst_n;
    end

    // Stage 2, spine, one per group
    always @(posedge core_clk) begin
        for (g = 0; g < 4; g = g + 1) begin
            spine_reset[g] <= west_reset;
        end
    end

    // Stage 3, group band, port slices and tile service pins
    always @(posedge core_clk) begin
        for (g = 0; g < 4; g = g + 1) begin
            group_reset[g] <= spine_reset[g];
        end
        for (c = 0; c < 32; c = c + 1) begin
            port_reset[c] <= spine_reset[c / 8];
        end
        for (n = 0; n < 16; n = n + 1) begin
            tile_rst_n[n] <= ~spine_reset[n / 4];
        end
    end

endmodule
