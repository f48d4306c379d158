// ============================================================================
// xbar_half.v  Four-port AND-OR half of a tile's operand mux
// ============================================================================

module xbar_half #(
    parameter WIDTH = 109
) (
    input  wire [3:0]         select,
    input  wire [4*WIDTH-1:0] payload,
    output reg  [WIDTH-1:0]   bus
);

    integer i;

    always @(*) begin
        bus = {WIDTH{1'b0}};
        for (i = 0; i < 4; i = i + 1) begin
            bus = bus | ({WIDTH{select[i]}} & payload[i*WIDTH +: WIDTH]);
        end
    end

endmodule
