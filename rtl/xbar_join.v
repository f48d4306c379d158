// ============================================================================
// xbar_join.v  Join of the two mux halves at a tile
// ============================================================================

module xbar_join (
    input  wire [7:0]   select,
    input  wire         issue,
    input  wire [108:0] low_bus,
    input  wire [108:0] high_bus,

    output wire         in_valid,
    output wire [4:0]   in_opcode,
    output wire [2:0]   in_rm,
    output wire [31:0]  in_operand_a,
    output wire [31:0]  in_operand_b,
    output wire [31:0]  in_operand_c,
    output wire [4:0]   in_tag,
    output wire [2:0]   in_core
);

    // At most one half carries a selected request, so the 2:1 is an OR.
    assign {in_opcode, in_rm, in_operand_a, in_operand_b, in_operand_c, in_tag} = low_bus | high_bus;

    // Port number of the one-hot select
    assign in_valid   = issue;
    assign in_core[2] = select[4] | select[5] | select[6] | select[7];
    assign in_core[1] = select[2] | select[3] | select[6] | select[7];
    assign in_core[0] = select[1] | select[3] | select[5] | select[7];

endmodule
