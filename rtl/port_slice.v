// ============================================================================
// port_slice.v  Request, decision and result registers of one core
// ============================================================================

module port_slice #(
    parameter CONFIG_PORT     = 0,
    parameter TILES_PER_GROUP = 4
) (
    input  wire         core_clk,
    input  wire         port_reset,

    // Core request
    input  wire         req_valid,
    input  wire [4:0]   req_opcode,
    input  wire [2:0]   req_rm,
    input  wire [31:0]  req_operand_a,
    input  wire [31:0]  req_operand_b,
    input  wire [31:0]  req_operand_c,
    input  wire [1:0]   req_tile,
    input  wire [4:0]   req_tag,
    output reg          req_accept,
    output reg          req_nack,

    // Core result
    output reg          res_valid,
    output reg  [31:0]  res_data,
    output reg  [4:0]   res_flags,
    output reg  [4:0]   res_tag,

    // Registered request towards the arbiters and crossbar
    output reg  [3:0]   tile_request,
    output reg          divide_class,
    output reg          config_fence,
    output reg          config_read,
    output reg  [108:0] payload,

    // Decision and result from the group
    input  wire [3:0]   tile_grant,
    input  wire         config_accept,
    input  wire         result_valid,
    input  wire [41:0]  result
);

    `include "smelt_defs.vh"

    reg valid;

    wire [1:0] folded_tile;
    wire [3:0] tile_decode;
    wire       config_opcode;
    wire       divide_opcode;
    wire       accept;

    // Request decode
    assign folded_tile   = (TILES_PER_GROUP == 2) ? {1'b0, req_tile[0]} :
                           (TILES_PER_GROUP == 3) ? ((req_tile == 2'd3) ? 2'd0 : req_tile) :
                           req_tile;
    assign tile_decode   = 4'b0001 << folded_tile;
    assign config_opcode = (CONFIG_PORT != 0) && ((req_opcode == OP_CFG_FENCE) || (req_opcode == OP_CFG_READ));
    assign divide_opcode = ((req_opcode == OP_FDIV) || (req_opcode == OP_FSQRT)) && (req_rm <= RM_RMM);

    // Request register, edge 1
    // An idle port loads a zero payload, so that the crossbar's long payload
    // buses stay still while a core drives noise on its idle request port.
    always @(posedge core_clk) begin
        valid        <= req_valid;
        divide_class <= divide_opcode;
        config_fence <= req_valid & config_opcode & (req_opcode == OP_CFG_FENCE);
        config_read  <= req_valid & config_opcode & (req_opcode == OP_CFG_READ);
        tile_request <= {4{req_valid & ~config_opcode}} & tile_decode;
        payload      <= {109{req_valid}} & {req_opcode, req_rm, req_operand_a, req_operand_b, req_operand_c, req_tag};
    end

    // Decision register, edge 2
    assign accept = (|tile_grant) | config_accept;

    always @(posedge core_clk) begin
        req_accept <= accept;
        req_nack   <= valid & ~accept;
    end

    // The result port register is cleared from stage 3, one cycle ahead of
    // the internal reset, so res_valid is already low in the first reset
    // cycle. A result popped in the cycle before is dropped with the rest.
    always @(posedge core_clk) begin
        if (port_reset) begin
            res_valid <= 1'b0;
            res_data  <= 32'd0;
            res_flags <= 5'd0;
            res_tag   <= 5'd0;
        end else begin
            res_valid <= result_valid;
            res_data  <= result[41:10];
            res_flags <= result[9:5];
            res_tag   <= result[4:0];
        end
    end

endmodule
