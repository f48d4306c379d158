// ============================================================================
// tile_control.v  Tile reset, pipeline valids, ready look-ahead and fence
// ============================================================================

module tile_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    output reg        rst,
    output wire       gated_clk,

    // Fence
    input  wire       fence_req,
    output reg        fenced,

    // Issue
    input  wire       in_valid,
    input  wire [4:0] in_tag,
    input  wire [2:0] in_core,
    input  wire [4:0] ir_opcode,
    input  wire [2:0] ir_rm,
    output wire       ir_load,
    output reg        issue_ready,
    output reg        div_ready,

    // Main pipe
    output wire       advance,
    output reg        s3_side,
    output wire       s4_load,
    output reg        s4_valid,
    output reg  [4:0] s4_tag,
    output reg  [2:0] s4_core,

    // Divider
    output wire       div_start,
    output wire       div_is_sqrt,
    input  wire       div_unit_ready,
    input  wire       div_done,
    output reg  [4:0] div_tag,
    output reg  [2:0] div_core,

    // Result queue
    input  wire [2:0] queue_free,
    input  wire       main_taken,
    input  wire       div_taken
);

    `include "smelt_defs.vh"

    // ------------------------------------------------------------------------
    // Tile reset register
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        rst <= ~rst_n;
    end

    // ------------------------------------------------------------------------
    // Input register valid and class
    // ------------------------------------------------------------------------
    reg        ir_valid;
    reg  [4:0] ir_tag;
    reg  [2:0] ir_core;

    wire       ir_rm_legal;
    wire       ir_div;
    wire       ir_fma;
    wire       ir_leaves;

    assign ir_rm_legal = ir_rm <= RM_RMM;
    assign ir_div      = ir_rm_legal & (ir_opcode == OP_FDIV | ir_opcode == OP_FSQRT);
    assign ir_fma      = ir_rm_legal & ir_opcode <= OP_FMUL;
    assign div_is_sqrt = ir_opcode == OP_FSQRT;

    // A div-class op leaves through the divider start, which never waits on
    // the main pipe hold.
    assign div_start = ir_valid & ir_div & div_unit_ready & ~div_done;
    assign ir_leaves = ir_div ? div_start : advance;

    // The input register loads whenever it is free at the coming edge, so
    // in_valid reaches only the valid bit and never the 113 load enables.
    assign ir_load = ~ir_valid | ir_leaves;

    always @(posedge gated_clk) begin
        if (rst)
            ir_valid <= 1'b0;
        else if (in_valid)
            ir_valid <= 1'b1;
        else if (ir_leaves)
            ir_valid <= 1'b0;
    end

    always @(posedge gated_clk) begin
        if (ir_load) begin
            ir_tag  <= in_tag;
            ir_core <= in_core;
        end
    end

    // ------------------------------------------------------------------------
    // Main pipe valid, tag, core and unit select
    // ------------------------------------------------------------------------
    reg        s1_valid;
    reg        s2_valid;
    reg        s3_valid;
    reg        s1_side;
    reg        s2_side;
    reg  [4:0] s1_tag;
    reg  [4:0] s2_tag;
    reg  [4:0] s3_tag;
    reg  [2:0] s1_core;
    reg  [2:0] s2_core;
    reg  [2:0] s3_core;

    // The hold comes from registered state only and ignores this cycle's pop
    assign advance = ~(s4_valid & queue_free == 3'd0);
    assign s4_load = advance & s3_valid;

    always @(posedge gated_clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= ir_valid & ~ir_div;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (advance) begin
            s1_side     <= ~ir_fma;
            s2_side     <= s1_side;
            s3_side     <= s2_side;
            s1_tag      <= ir_tag;
            s2_tag      <= s1_tag;
            s3_tag      <= s2_tag;
            s1_core     <= ir_core;
            s2_core     <= s1_core;
            s3_core     <= s2_core;
        end
    end

    always @(posedge gated_clk) begin
        if (s4_load) begin
            s4_tag  <= s3_tag;
            s4_core <= s3_core;
        end
    end

    // ------------------------------------------------------------------------
    // Divider tag and core
    // ------------------------------------------------------------------------
    always @(posedge gated_clk) begin
        if (div_start) begin
            div_tag  <= ir_tag;
            div_core <= ir_core;
        end
    end

    // ------------------------------------------------------------------------
    // Ready look-ahead
    // ------------------------------------------------------------------------
    // Both outputs are registered, so they are computed for the next cycle.
    // The queue level after the coming edge is bounded from above by the
    // writes granted now, with this cycle's pop ignored. A quotient that is
    // still waiting after the edge counts as an occupied entry.
    wire       s4_valid_next;
    wire [2:0] free_next;
    wire       quotient_waits_next;
    wire       queue_full_next;
    wire       queue_tight_next;

    assign s4_valid_next       = advance ? s3_valid : s4_valid;
    assign free_next           = queue_free - {2'b00, main_taken} - {2'b00, div_taken};
    assign quotient_waits_next = div_done & ~div_taken;
    assign queue_full_next     = free_next == 3'd0;
    assign queue_tight_next    = free_next <= 3'd1;

    // A waiting quotient with three or more results queued also closes issue,
    // even with S4 empty, so that bubbles reach S4 and let the quotient in
    // against a steady FMA stream.
    always @(posedge gated_clk) begin
        if (rst) begin
            issue_ready <= 1'b1;
            div_ready   <= 1'b1;
        end else begin
            issue_ready <= ~(s4_valid_next & queue_full_next) & ~(quotient_waits_next & queue_tight_next);
            div_ready   <= div_unit_ready & ~div_done & ~(ir_valid & ir_div);
        end
    end

    // ------------------------------------------------------------------------
    // Fence and root clock gate
    // ------------------------------------------------------------------------
    wire tile_empty;
    wire gate_enable;

    assign tile_empty = ~ir_valid & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & div_unit_ready & ~div_done & queue_free == 3'd4;

    always @(posedge clk) begin
        if (rst)
            fenced <= 1'b0;
        else
            fenced <= fence_req & (fenced | tile_empty);
    end

    assign gate_enable = rst | ~fenced;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

endmodule
