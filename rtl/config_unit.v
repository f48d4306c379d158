// ============================================================================
// config_unit.v  Fence and read packets and their response
// ============================================================================

module config_unit (
    input  wire        core_clk,
    input  wire        group_reset,

    // Core 0 request register
    input  wire        packet_fence,
    input  wire        packet_read,
    input  wire [15:0] packet_operand,
    input  wire [4:0]  packet_tag,
    output wire        accept,

    // Launch towards the groups
    output wire        mask_write,
    output wire [15:0] mask_data,
    output wire        read_strobe,
    output wire [5:0]  read_select,

    // Returned word and response
    input  wire [31:0] read_word,
    output reg         response_valid,
    output wire [41:0] response,
    input  wire        response_pop
);

    localparam [5:0] SELECT_STATUS = 6'b10_0000;

    reg rst;

    reg        busy;
    reg [5:0]  pending;
    reg [4:0]  response_tag;
    reg [31:0] response_data;

    always @(posedge core_clk) begin
        rst <= group_reset;
    end

    // ------------------------------------------------------------------------
    // Accept
    // ------------------------------------------------------------------------

    assign accept      = (packet_fence | packet_read) & ~busy & ~rst;
    assign mask_write  = accept & packet_fence;
    assign mask_data   = packet_operand;
    assign read_strobe = accept;
    assign read_select = packet_fence ? SELECT_STATUS : packet_operand[5:0];

    // ------------------------------------------------------------------------
    // Busy and response
    // ------------------------------------------------------------------------

    // The groups sample their counters and status in cycle 4 of the packet
    // and the word takes three more stages to get here, so the response is
    // loaded six edges after the accept.
    always @(posedge core_clk) begin
        if (rst) begin
            busy           <= 1'b0;
            pending        <= 6'd0;
            response_valid <= 1'b0;
        end else begin
            pending <= {pending[4:0], accept};
            if (accept)
                busy <= 1'b1;
            else if (response_pop)
                busy <= 1'b0;
            if (pending[5])
                response_valid <= 1'b1;
            else if (response_pop)
                response_valid <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (accept)
            response_tag <= packet_tag;
        if (pending[5])
            response_data <= read_word;
    end

    assign response = {response_data, 5'd0, response_tag};

endmodule
