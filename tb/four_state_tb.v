// ============================================================================
// four_state_tb.v  Unknown control outputs after reset, tile and top
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Tile
// ============================================================================

module four_state_tile_tb;

    localparam HALF_PERIOD  = 0.476;
    localparam RESET_CYCLES = 4;
    localparam CYCLES       = 400;
    localparam FENCE_AT     = 200;
    localparam MIN_RESULTS  = 50;

    reg core_clk;
    initial core_clk = 1'b0;
    always #HALF_PERIOD core_clk = ~core_clk;

    reg         rst_n;
    reg         scan_en;
    reg  [1:0]  scan_in;
    reg         fence_req;
    reg         in_valid;
    reg  [4:0]  in_opcode;
    reg  [2:0]  in_rm;
    reg  [31:0] in_operand_a;
    reg  [31:0] in_operand_b;
    reg  [31:0] in_operand_c;
    reg  [4:0]  in_tag;
    reg  [2:0]  in_core;
    reg         out_pop;

    wire [1:0]  scan_out;
    wire        fenced;
    wire        issue_ready;
    wire        div_ready;
    wire        out_valid;
    wire [31:0] out_data;
    wire [4:0]  out_flags;
    wire [4:0]  out_tag;
    wire [2:0]  out_core;

    fpu_tile dut (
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
        .out_data     (out_data),
        .out_flags    (out_flags),
        .out_tag      (out_tag),
        .out_core     (out_core),
        .out_pop      (out_pop)
    );

    integer seed;
    integer cycle;
    integer unknowns;
    integer issued;
    integer divides;
    integer results;
    integer fences;
    integer fence_hold;
    reg     fencing;
    reg     divide_last;
    reg     divide_now;
    reg [4:0] opcode;
    reg [2:0] rm;

    task flag;
        input [8*12-1:0] name;
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 20)
                $display("X on %0s in cycle %0d", name, cycle);
        end
    endtask

    task check_outputs;
        begin
            if (^issue_ready === 1'bx) flag("issue_ready");
            if (^div_ready === 1'bx)   flag("div_ready");
            if (^out_valid === 1'bx)   flag("out_valid");
            if (^fenced === 1'bx)      flag("fenced");
            if (^scan_out === 1'bx)    flag("scan_out");
        end
    endtask

    // Idle request fields are known, operands are not
    task idle_request;
        begin
            in_valid     = 1'b0;
            in_opcode    = 5'd0;
            in_rm        = 3'd0;
            in_tag       = 5'd0;
            in_core      = 3'd0;
            in_operand_a = 32'bx;
            in_operand_b = 32'bx;
            in_operand_c = 32'bx;
        end
    endtask

    // Mostly FMA-class work, some side-path, divider and undefined ops
    task pick_operation;
        integer draw;
        begin
            draw = $unsigned($random(seed)) % 16;
            if (draw < 8)
                opcode = $unsigned($random(seed)) % 7;
            else if (draw < 12)
                opcode = 9 + $unsigned($random(seed)) % 9;
            else if (draw < 15)
                opcode = 7 + $unsigned($random(seed)) % 2;
            else
                opcode = 18 + $unsigned($random(seed)) % 14;
            rm = ($unsigned($random(seed)) % 8 == 0) ? 5 + $unsigned($random(seed)) % 3
                                                      : $unsigned($random(seed)) % 5;
        end
    endtask

    initial begin
        seed        = 1;
        unknowns    = 0;
        issued      = 0;
        divides     = 0;
        results     = 0;
        fences      = 0;
        fence_hold  = 0;
        fencing     = 1'b0;
        divide_last = 1'b0;
        rst_n       = 1'b0;
        scan_en     = 1'b0;
        scan_in     = 2'b00;
        fence_req   = 1'b0;
        out_pop     = 1'b0;
        idle_request;

        // Reset, minimum low time plus two cycles
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n = 1'b1;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_outputs;

            // Fence, drained and then released
            if (cycle == FENCE_AT)
                fencing = 1'b1;
            if (fencing && cycle == FENCE_AT + 1)
                fence_req = 1'b1;
            if (fence_req && fenced === 1'b1) begin
                fence_hold = fence_hold + 1;
                if (fence_hold == 8) begin
                    fence_req = 1'b0;
                    fences    = fences + 1;
                end
            end
            if (fencing && !fence_req && cycle > FENCE_AT + 1 && fenced === 1'b0)
                fencing = 1'b0;

            // Requests, under the grant rules of the arbiter
            idle_request;
            divide_now = 1'b0;
            if (!fencing && issue_ready === 1'b1 && $unsigned($random(seed)) % 4 != 0) begin
                pick_operation;
                divide_now = (opcode == 5'd7 || opcode == 5'd8) && rm <= 3'd4;
                if (!divide_now || (div_ready === 1'b1 && !divide_last)) begin
                    in_valid     = 1'b1;
                    in_opcode    = opcode;
                    in_rm        = rm;
                    in_tag       = $random(seed);
                    in_core      = $random(seed);
                    in_operand_a = $random(seed);
                    in_operand_b = $random(seed);
                    in_operand_c = $random(seed);
                    issued       = issued + 1;
                    if (divide_now)
                        divides = divides + 1;
                end else begin
                    divide_now = 1'b0;
                end
            end
            divide_last = divide_now;

            // Pops, held back now and then to fill the queue
            out_pop = out_valid === 1'b1 && $unsigned($random(seed)) % 3 != 0;
            if (out_pop)
                results = results + 1;
        end

        if (unknowns == 0 && results >= MIN_RESULTS && divides > 0 && fences == 1)
            $display("FOUR_STATE fpu_tile PASS cycles=%0d issued=%0d divides=%0d results=%0d fences=%0d",
                     CYCLES, issued, divides, results, fences);
        else
            $display("FOUR_STATE fpu_tile FAIL unknowns=%0d issued=%0d divides=%0d results=%0d fences=%0d",
                     unknowns, issued, divides, results, fences);
        $finish;
    end

endmodule

// ============================================================================
// Top
// ============================================================================

module four_state_top_tb;

    localparam HALF_PERIOD  = 0.476;
    localparam RESET_CYCLES = 4;
    localparam SETTLE       = 4;
    localparam CYCLES       = 400;
    localparam FENCE_AT     = 120;
    localparam UNFENCE_AT   = 200;
    localparam READ_AT      = 260;
    localparam MIN_RESULTS  = 100;

    reg core_clk;
    initial core_clk = 1'b0;
    always #HALF_PERIOD core_clk = ~core_clk;

    reg            core_rst_n;
    reg            scan_en;
    reg  [31:0]    scan_in;
    reg  [31:0]    req_valid;
    reg  [159:0]   req_opcode;
    reg  [95:0]    req_rm;
    reg  [1023:0]  req_operand_a;
    reg  [1023:0]  req_operand_b;
    reg  [1023:0]  req_operand_c;
    reg  [63:0]    req_tile;
    reg  [159:0]   req_tag;

    wire [31:0]    scan_out;
    wire [31:0]    req_accept;
    wire [31:0]    req_nack;
    wire [31:0]    res_valid;
    wire [1023:0]  res_data;
    wire [159:0]   res_flags;
    wire [159:0]   res_tag;

    smelt_fpu dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .req_valid     (req_valid),
        .req_opcode    (req_opcode),
        .req_rm        (req_rm),
        .req_operand_a (req_operand_a),
        .req_operand_b (req_operand_b),
        .req_operand_c (req_operand_c),
        .req_tile      (req_tile),
        .req_tag       (req_tag),
        .req_accept    (req_accept),
        .req_nack      (req_nack),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_flags     (res_flags),
        .res_tag       (res_tag)
    );

    integer seed;
    integer cycle;
    integer core;
    integer bit_index;
    integer unknowns;
    integer requests;
    integer accepts;
    integer nacks;
    integer results;
    integer draw;
    reg [4:0] opcode;

    task flag;
        input [8*12-1:0] name;
        input [31:0]     value;
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 20)
                $display("X on %0s in cycle %0d: %b", name, cycle, value);
        end
    endtask

    task check_outputs;
        begin
            if (^req_accept === 1'bx) flag("req_accept", req_accept);
            if (^req_nack === 1'bx)   flag("req_nack", req_nack);
            if (^res_valid === 1'bx)  flag("res_valid", res_valid);
            if (^scan_out === 1'bx)   flag("scan_out", scan_out);
        end
    endtask

    task count_outputs;
        begin
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                if (req_accept[bit_index] === 1'b1) accepts = accepts + 1;
                if (req_nack[bit_index] === 1'b1)   nacks   = nacks + 1;
                if (res_valid[bit_index] === 1'b1)  results = results + 1;
            end
        end
    endtask

    // Idle request fields are known, operands are not
    task idle_ports;
        begin
            req_valid     = 32'd0;
            req_opcode    = 160'd0;
            req_rm        = 96'd0;
            req_tile      = 64'd0;
            req_tag       = 160'd0;
            req_operand_a = {1024{1'bx}};
            req_operand_b = {1024{1'bx}};
            req_operand_c = {1024{1'bx}};
        end
    endtask

    task present;
        input integer   port;
        input [4:0]     code;
        input [2:0]     rm;
        input [31:0]    operand_a;
        begin
            req_valid[port]               = 1'b1;
            req_opcode[port*5 +: 5]       = code;
            req_rm[port*3 +: 3]           = rm;
            req_tile[port*2 +: 2]         = $random(seed);
            req_tag[port*5 +: 5]          = $random(seed);
            req_operand_a[port*32 +: 32]  = operand_a;
            req_operand_b[port*32 +: 32]  = $random(seed);
            req_operand_c[port*32 +: 32]  = $random(seed);
            requests                      = requests + 1;
        end
    endtask

    initial begin
        seed       = 1;
        unknowns   = 0;
        requests   = 0;
        accepts    = 0;
        nacks      = 0;
        results    = 0;
        core_rst_n = 1'b0;
        scan_en    = 1'b0;
        scan_in    = 32'd0;
        idle_ports;

        // Reset, minimum low time plus two cycles
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;

        // The internal reset ends four cycles after the port's
        repeat (SETTLE) @(negedge core_clk);

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_outputs;
            count_outputs;

            idle_ports;
            for (core = 0; core < 32; core = core + 1) begin
                draw = $unsigned($random(seed)) % 8;
                if (draw == 0) begin
                    opcode = $unsigned($random(seed)) % 18;
                    present(core, opcode, $unsigned($random(seed)) % 5, $random(seed));
                end else if (draw == 1 && core % 5 == 0) begin
                    present(core, 5'd7 + $unsigned($random(seed)) % 2, 3'd0, $random(seed));
                end
            end

            // Configuration packets on core 0
            if (cycle == FENCE_AT)
                present(0, 5'd28, 3'd0, 32'h0000_0005);
            if (cycle == UNFENCE_AT)
                present(0, 5'd28, 3'd0, 32'h0000_0000);
            if (cycle == READ_AT)
                present(0, 5'd29, 3'd0, 32'h0000_0020);
        end

        if (unknowns == 0 && accepts > 0 && nacks > 0 && results >= MIN_RESULTS)
            $display("FOUR_STATE smelt_fpu PASS cycles=%0d requests=%0d accepts=%0d nacks=%0d results=%0d",
                     CYCLES, requests, accepts, nacks, results);
        else
            $display("FOUR_STATE smelt_fpu FAIL unknowns=%0d requests=%0d accepts=%0d nacks=%0d results=%0d",
                     unknowns, requests, accepts, nacks, results);
        $finish;
    end

endmodule
