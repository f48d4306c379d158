// ============================================================================
// fpu_tile.v  FPU tile top
// ============================================================================

module fpu_tile (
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

    // Chains are stitched in layout
    assign scan_out = 2'b00;

    wire        rst;
    wire        gated_clk;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg  [4:0]  ir_opcode;
    reg  [2:0]  ir_rm;
    reg  [31:0] ir_operand_a;
    reg  [31:0] ir_operand_b;
    reg  [31:0] ir_operand_c;
    wire        ir_load;

    always @(posedge gated_clk) begin
        if (ir_load) begin
            ir_opcode    <= in_opcode;
            ir_rm        <= in_rm;
            ir_operand_a <= in_operand_a;
            ir_operand_b <= in_operand_b;
            ir_operand_c <= in_operand_c;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    wire        advance;
    wire        s3_side;
    wire        s4_load;
    wire        s4_valid;
    wire [4:0]  s4_tag;
    wire [2:0]  s4_core;

    wire        div_start;
    wire        div_is_sqrt;
    wire        div_unit_ready;
    wire        div_done;
    wire        div_taken;
    wire [31:0] div_result;
    wire [4:0]  div_flags;
    wire [4:0]  div_tag;
    wire [2:0]  div_core;

    wire [2:0]  queue_free;
    wire        main_taken;

    tile_control u_control (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rst            (rst),
        .gated_clk      (gated_clk),
        .fence_req      (fence_req),
        .fenced         (fenced),
        .in_valid       (in_valid),
        .in_tag         (in_tag),
        .in_core        (in_core),
        .ir_opcode      (ir_opcode),
        .ir_rm          (ir_rm),
        .ir_load        (ir_load),
        .issue_ready    (issue_ready),
        .div_ready      (div_ready),
        .advance        (advance),
        .s3_side        (s3_side),
        .s4_load        (s4_load),
        .s4_valid       (s4_valid),
        .s4_tag         (s4_tag),
        .s4_core        (s4_core),
        .div_start      (div_start),
        .div_is_sqrt    (div_is_sqrt),
        .div_unit_ready (div_unit_ready),
        .div_done       (div_done),
        .div_tag        (div_tag),
        .div_core       (div_core),
        .queue_free     (queue_free),
        .main_taken     (main_taken),
        .div_taken      (div_taken)
    );

    // ------------------------------------------------------------------------
    // Main pipe
    // ------------------------------------------------------------------------
    wire [31:0] fma_result;
    wire [4:0]  fma_flags;
    wire [31:0] side_result;
    wire [4:0]  side_flags;

    fma_pipe u_fma (
        .clk       (gated_clk),
        .advance   (advance),
        .s0_opcode (ir_opcode),
        .s0_rm     (ir_rm),
        .s0_a      (ir_operand_a),
        .s0_b      (ir_operand_b),
        .s0_c      (ir_operand_c),
        .s4_result (fma_result),
        .s4_flags  (fma_flags)
    );

    side_pipe u_side (
        .clk       (gated_clk),
        .advance   (advance),
        .s0_opcode (ir_opcode),
        .s0_rm     (ir_rm),
        .s0_a      (ir_operand_a),
        .s0_b      (ir_operand_b),
        .s4_result (side_result),
        .s4_flags  (side_flags)
    );

    // S4 result register
    reg  [31:0] s4_data;
    reg  [4:0]  s4_flags;

    always @(posedge gated_clk) begin
        if (s4_load) begin
            if (s3_side) begin
                s4_data  <= side_result;
                s4_flags <= side_flags;
            end else begin
                s4_data  <= fma_result;
                s4_flags <= fma_flags;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Divide and square root
    // ------------------------------------------------------------------------
    divsqrt u_divsqrt (
        .clk     (gated_clk),
        .rst     (rst),
        .scan_en (scan_en),
        .start   (div_start),
        .is_sqrt (div_is_sqrt),
        .rm      (ir_rm),
        .a       (ir_operand_a),
        .b       (ir_operand_b),
        .ready   (div_unit_ready),
        .done    (div_done),
        .result  (div_result),
        .flags   (div_flags),
        .take    (div_taken)
    );

    // ------------------------------------------------------------------------
    // Result queue
    // ------------------------------------------------------------------------
    result_queue u_queue (
        .clk        (gated_clk),
        .rst        (rst),
        .main_valid (s4_valid),
        .main_data  (s4_data),
        .main_flags (s4_flags),
        .main_tag   (s4_tag),
        .main_core  (s4_core),
        .main_taken (main_taken),
        .div_valid  (div_done),
        .div_data   (div_result),
        .div_flags  (div_flags),
        .div_tag    (div_tag),
        .div_core   (div_core),
        .div_taken  (div_taken),
        .pop        (out_pop),
        .head_valid (out_valid),
        .head_data  (out_data),
        .head_flags (out_flags),
        .head_tag   (out_tag),
        .head_core  (out_core),
        .free_count (queue_free)
    );

endmodule
