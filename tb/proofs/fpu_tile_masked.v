// ============================================================================
// fpu_tile_masked.v  Tile with head fields masked by out_valid
// ============================================================================

module fpu_tile_masked (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire        fence_req,
    output wire        fenced,
    input  wire        in_valid,
    input  wire [4:0]  in_opcode,
    input  wire [2:0]  in_rm,
    input  wire [31:0] in_operand_a,
    input  wire [31:0] in_operand_b,
    input  wire [31:0] in_operand_c,
    input  wire [4:0]  in_tag,
    input  wire [2:0]  in_core,
    output wire        issue_ready,
    output wire        div_ready,
    output wire        out_valid,
    output wire [31:0] out_data,
    output wire [4:0]  out_flags,
    output wire [4:0]  out_tag,
    output wire [2:0]  out_core,
    input  wire        out_pop
);

    wire [31:0] head_data;
    wire [4:0]  head_flags;
    wire [4:0]  head_tag;
    wire [2:0]  head_core;

    fpu_tile u_tile (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .fence_req    (fence_req),
        .fenced       (fenced),
        .in_valid     (in_valid),
        .in_opcode    (in_opcode),
        .in_rm        (in_rm),
        .in_operand_a (in_operand_a),
        .in_operand_b (in_operand_b),
        .in_operand_c (in_operand_c),
        .in_tag       (in_tag),
        .in_core      (in_core),
        .issue_ready  (issue_ready),
        .div_ready    (div_ready),
        .out_valid    (out_valid),
        .out_data     (head_data),
        .out_flags    (head_flags),
        .out_tag      (head_tag),
        .out_core     (head_core),
        .out_pop      (out_pop)
    );

    assign out_data  = {32{out_valid}} & head_data;
    assign out_flags = {5{out_valid}} & head_flags;
    assign out_tag   = {5{out_valid}} & head_tag;
    assign out_core  = {3{out_valid}} & head_core;

endmodule
