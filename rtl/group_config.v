// ============================================================================
// group_config.v  Group fence mask and counter read capture
// ============================================================================

module group_config #(
    parameter GROUP = 0
) (
    input  wire         core_clk,
    input  wire         group_reset,

    // From the launch relays
    input  wire         mask_write,
    input  wire [3:0]   mask_data,
    input  wire         read_strobe,
    input  wire [5:0]   read_select,

    // Tiles of this group, numbered 4*GROUP+t
    input  wire [127:0] accept_count,
    input  wire [127:0] request_count,
    input  wire [3:0]   fenced,

    output reg  [3:0]   fence_mask,
    output reg  [31:0]  read_word
);

    localparam [1:0] READ_ACCEPT = 2'd0;
    localparam [1:0] READ_NACK   = 2'd1;
    localparam [1:0] READ_STATUS = 2'd2;

    reg rst;

    reg       strobe;
    reg [5:0] select;

    wire [1:0] kind;
    wire [1:0] local_tile;
    wire       group_hit;

    wire [31:0] accepts;
    wire [31:0] nacks;

    reg [31:0] word;

    always @(posedge core_clk) begin
        rst <= group_reset;
    end

    // ------------------------------------------------------------------------
    // Mask and select, edge 4
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (rst)
            fence_mask <= 4'd0;
        else if (mask_write)
            fence_mask <= mask_data;
    end

    always @(posedge core_clk) begin
        strobe <= read_strobe;
        select <= read_select;
    end

    // ------------------------------------------------------------------------
    // Capture, edge 5
    // ------------------------------------------------------------------------

    assign kind       = select[5:4];
    assign local_tile = select[1:0];
    assign group_hit  = (select[3:2] == GROUP);

    assign accepts = accept_count[local_tile*32 +: 32];
    assign nacks   = request_count[local_tile*32 +: 32] - accepts;

    always @(*) begin
        word = 32'd0;
        case (kind)
            READ_ACCEPT: if (group_hit) word = accepts;
            READ_NACK:   if (group_hit) word = nacks;
            READ_STATUS: begin
                word[16+4*GROUP +: 4] = fenced;
                word[4*GROUP +: 4]    = fence_mask;
            end
            default:     word = 32'd0;
        endcase
    end

    always @(posedge core_clk) begin
        if (strobe)
            read_word <= word;
        else
            read_word <= 32'd0;
    end

endmodule
