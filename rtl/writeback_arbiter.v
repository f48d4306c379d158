// ============================================================================
// writeback_arbiter.v  Round-robin result merge for one core
// ============================================================================

module writeback_arbiter #(
    parameter SOURCES = 4
) (
    input  wire                  core_clk,
    input  wire                  group_reset,

    input  wire [SOURCES-1:0]    source_valid,
    input  wire [SOURCES*42-1:0] source_result,
    output wire [SOURCES-1:0]    pop,

    output wire                  result_valid,
    output reg  [41:0]           result
);

    reg rst;

    reg [SOURCES-1:0] pointer_upper;

    wire [SOURCES-1:0]   pick;
    wire [SOURCES-1:0]   pop_rotated;

    integer i;

    // ------------------------------------------------------------------------
    // Priority functions
    // ------------------------------------------------------------------------

    function [SOURCES-1:0] lowest;
        input [SOURCES-1:0] bits;
        integer k;
        reg seen;
        begin
            seen = 1'b0;
            for (k = 0; k < SOURCES; k = k + 1) begin
                lowest[k] = bits[k] & ~seen;
                seen      = seen | bits[k];
            end
        end
    endfunction

    function [SOURCES-1:0] thermometer;
        input [SOURCES-1:0] onehot;
        integer k;
        begin
            thermometer[0] = onehot[0];
            for (k = 1; k < SOURCES; k = k + 1) begin
                thermometer[k] = thermometer[k-1] | onehot[k];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pick and pop
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        rst <= group_reset;
    end

    assign pick = (|(source_valid & pointer_upper)) ? lowest(source_valid & pointer_upper) :
                  lowest(source_valid);

    assign pop          = rst ? {SOURCES{1'b0}} : pick;
    assign result_valid = |pop;

    always @(*) begin
        result = 42'd0;
        for (i = 0; i < SOURCES; i = i + 1) begin
            result = result | ({42{pop[i]}} & source_result[i*42 +: 42]);
        end
    end

    // ------------------------------------------------------------------------
    // Pointer
    // ------------------------------------------------------------------------

    assign pop_rotated = {pop[SOURCES-2:0], pop[SOURCES-1]};

    always @(posedge core_clk) begin
        if (rst)
            pointer_upper <= {SOURCES{1'b1}};
        else if (result_valid)
            pointer_upper <= thermometer(pop_rotated);
    end

endmodule
