// ============================================================================
// tile_arbiter.v  Round-robin issue arbiter, fence and counters
// ============================================================================

module tile_arbiter (
    input  wire        core_clk,
    input  wire        group_reset,

    // Registered requests of the group's eight ports
    input  wire [7:0]  request,
    input  wire [7:0]  divide_class,

    // Tile status
    input  wire        issue_ready,
    input  wire        div_ready,
    input  wire        fenced,
    input  wire        fence_mask,

    output wire [7:0]  select,
    output wire        issue,
    output wire [7:0]  grant,
    output reg         fence_req,
    output reg  [31:0] accept_count,
    output reg  [31:0] request_count
);

    reg rst;

    // The pointer is kept as a thermometer (bit i set for every port at or
    // after the pointer), so the grant path needs no decoder.
    reg [7:0] pointer_upper;
    reg [7:0] nack_flags;

    // fenced arrives late from the tile, so it blocks grants through one
    // register. Grants resume in the second cycle after fenced falls.
    reg       fenced_seen;
    reg       divide_granted;

    // Once the flagged port at the pointer is refused while it presents, it
    // keeps the tile if issue_ready alone refused it, until it is granted,
    // and the divider if its request was a divide, until a divide is
    // granted. A port that presents nothing it is kept for, or a flagged
    // port at the pointer that presents nothing, lapses at the fourth tick
    // of an eight-cycle count, after 25 to 32 idle cycles: its keep ends and
    // the pointer moves on. Two cores that each replay only their oldest
    // request then cannot hold each other's tiles or pointers for ever.
    reg       keep_tile;
    reg [1:0] pointer_idle;
    reg       keep_divider;
    reg [2:0] divide_owner;
    reg [1:0] divide_idle;
    reg [2:0] idle_clock;

    wire [7:0] pointer;
    wire [7:0] pick_any;
    wire [7:0] pick_plain;
    wire       tile_open;
    wire       divide_open;
    wire       granted;
    wire [7:0] nacked;
    wire [7:0] flags_next;
    wire       hold;
    wire [7:0] at_pointer;
    wire       pointer_divide;
    wire       pointer_ok;
    wire [7:0] owner_request;
    wire       owner_first;
    wire [7:0] divide_allow;
    wire       idle_tick;
    wire       flag_hold;
    wire       pointer_granted;
    wire       owner_present;
    wire       pointer_lapse;
    wire       divide_lapse;
    wire       keep_tile_next;
    wire       divide_keep_start;
    wire       divide_keep_end;
    wire [2:0] pointer_index;
    wire [7:0] start;
    wire [7:0] flagged;
    wire [7:0] pointer_next;

    // ------------------------------------------------------------------------
    // Priority functions
    // ------------------------------------------------------------------------

    // One level of masking, a prefix OR and a select per port, so the
    // winner is a few gates behind the request registers.
    function [7:0] round_robin;
        input [7:0] bits;
        input [7:0] upper;
        integer i;
        reg [7:0] masked;
        reg       masked_any;
        reg       masked_before;
        reg       bits_before;
        begin
            masked        = bits & upper;
            masked_any    = |masked;
            masked_before = 1'b0;
            bits_before   = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                if (upper[i])
                    round_robin[i] = bits[i] & ~masked_before;
                else
                    round_robin[i] = bits[i] & ~masked_any & ~bits_before;
                masked_before = masked_before | masked[i];
                bits_before   = bits_before | bits[i];
            end
        end
    endfunction

    function [7:0] thermometer;
        input [7:0] onehot;
        integer i;
        begin
            thermometer[0] = onehot[0];
            for (i = 1; i < 8; i = i + 1) begin
                thermometer[i] = thermometer[i-1] | onehot[i];
            end
        end
    endfunction

    function [3:0] population;
        input [7:0] bits;
        integer i;
        begin
            population = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                population = population + bits[i];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        rst <= group_reset;
    end

    // The candidates come from registers only, and div_ready, which arrives
    // late from the tile, only chooses between them. issue_ready is left out
    // of the crossbar select and gates the tile's in_valid and the decisions,
    // since the tile ignores its operand pins while in_valid is low. A kept
    // divider takes only its owner's divide, which then wins over every port
    // but the one at the pointer, and a kept tile takes only the port at the
    // pointer or else that divide. The keeps choose after the round robin,
    // off its inputs.
    assign pick_any       = round_robin(request, pointer_upper);
    assign pick_plain     = round_robin(request & ~divide_class, pointer_upper);
    assign at_pointer     = request & pointer;
    assign pointer_divide = |(at_pointer & divide_class);
    assign tile_open      = ~rst & ~fence_mask & ~fence_req & ~fenced_seen;
    assign divide_open    = div_ready & ~divide_granted;
    assign owner_request  = request & divide_class & divide_allow & {8{keep_divider}};
    assign pointer_ok     = (|at_pointer) & (~pointer_divide | (divide_open & (|(at_pointer & divide_allow))));
    assign owner_first    = divide_open & (|owner_request) & ~(keep_tile & pointer_ok) &
                            ~(|(at_pointer & ~divide_class));
    assign select         = ({8{tile_open & keep_tile & pointer_ok}} & at_pointer) |
                            ({8{tile_open & owner_first}} & owner_request) |
                            ({8{tile_open & ~keep_tile & ~keep_divider & divide_open}} & pick_any) |
                            ({8{tile_open & ~keep_tile & ~owner_first & ~(divide_open & ~keep_divider)}} & pick_plain);
    assign grant          = {8{issue_ready}} & select;
    assign issue          = issue_ready & (|select);

    // ------------------------------------------------------------------------
    // Pointer and NACK flags
    // ------------------------------------------------------------------------

    // A flagged port at the pointer holds the pointer. What a port keeps
    // drains while it is away, so a core whose replays meet only the cycles
    // in which the tile is busy is still granted.
    assign pointer           = pointer_upper & ~(pointer_upper << 1);
    assign granted           = issue;
    assign nacked            = request & ~grant;
    assign flags_next        = (nack_flags | nacked) & ~grant;
    assign flag_hold         = |(nack_flags & pointer & ~grant);
    assign hold              = flag_hold & ~pointer_lapse;
    assign pointer_granted   = |(grant & pointer);
    assign pointer_index     = {|(pointer & 8'hF0), |(pointer & 8'hCC), |(pointer & 8'hAA)};

    // Keeps
    assign divide_allow      = keep_divider ? (8'd1 << divide_owner) : 8'hFF;
    assign idle_tick         = &idle_clock;
    assign owner_present     = |(request & divide_class & divide_allow);
    assign pointer_lapse     = (&pointer_idle) & idle_tick & ~(|at_pointer);
    assign divide_lapse      = (&divide_idle) & idle_tick & ~owner_present;
    assign keep_tile_next    = ~pointer_lapse & ~pointer_granted &
                               (keep_tile | (flag_hold & pointer_ok & ~issue_ready));
    assign divide_keep_start = ~keep_divider & flag_hold & pointer_divide;
    assign divide_keep_end   = keep_divider & (divide_lapse | (|(grant & divide_class)));
    assign start      = granted       ? {grant[6:0], grant[7]} :
                        pointer_lapse ? {pointer[6:0], pointer[7]} :
                        pointer;
    assign flagged    = round_robin(flags_next, thermometer(start));

    assign pointer_next = hold          ? pointer :
                          (|flags_next) ? flagged :
                          start;

    always @(posedge core_clk) begin
        if (rst) begin
            pointer_upper  <= 8'hFF;
            nack_flags     <= 8'd0;
            divide_granted <= 1'b0;
            keep_tile      <= 1'b0;
            pointer_idle   <= 2'd0;
            keep_divider   <= 1'b0;
            divide_owner   <= 3'd0;
            divide_idle    <= 2'd0;
            idle_clock     <= 3'd0;
        end else begin
            pointer_upper  <= thermometer(pointer_next);
            nack_flags     <= flags_next;
            divide_granted <= |(grant & divide_class);
            keep_tile      <= keep_tile_next;
            pointer_idle   <= ~hold | (|at_pointer) ? 2'd0 : pointer_idle + {1'b0, idle_tick};
            keep_divider   <= divide_keep_start | (keep_divider & ~divide_keep_end);
            if (divide_keep_start)
                divide_owner <= pointer_index;
            divide_idle    <= ~keep_divider | divide_keep_end | owner_present ? 2'd0 : divide_idle + {1'b0, idle_tick};
            idle_clock     <= idle_clock + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Fence request
    // ------------------------------------------------------------------------

    // Once raised, fence_req waits for fenced even if the mask bit clears,
    // so the tile always finishes its drain before it is released. It rises
    // again only after fenced has fallen, which keeps the handshake four-phase.
    always @(posedge core_clk) begin
        if (rst) begin
            fence_req   <= 1'b0;
            fenced_seen <= 1'b0;
        end else begin
            fenced_seen <= fenced;
            if (fence_req)
                fence_req <= ~(fenced & ~fence_mask);
            else
                fence_req <= fence_mask & ~fenced;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Every eligible request is either granted or NACKed, so the NACK count
    // is read as requests minus accepts. The request sum then needs no grant,
    // and only the accept increment waits for it.
    always @(posedge core_clk) begin
        if (rst) begin
            accept_count  <= 32'd0;
            request_count <= 32'd0;
        end else begin
            accept_count  <= accept_count + {31'd0, granted};
            request_count <= request_count + {28'd0, population(request)};
        end
    end

endmodule
