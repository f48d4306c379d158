// ============================================================================
// scan_shift_tb.v  Plain Verilog scan shift harness, tile and top
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Pattern source and chain checker
// ============================================================================

module scan_shift_check #(
    parameter CHAINS     = 2,
    parameter MAX_LENGTH = 2048
) (
    input  wire              clock,
    output reg  [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out
);

    localparam ALTERNATING = 32;
    localparam MARGIN      = 64;
    localparam WARM_UP     = 4;
    localparam DEPTH       = 2 * MAX_LENGTH + MARGIN;

    // One word a chain from +chains=FILE: length in [15:0], parity in [16]
    reg [31:0]      chain_table [0:CHAINS-1];
    reg [DEPTH-1:0] pattern     [0:CHAINS-1];
    reg [DEPTH-1:0] captured    [0:CHAINS-1];

    reg [8*256-1:0] table_file;
    reg [30:0]      lfsr;
    integer         longest;
    integer         pattern_length;
    integer         cycles;
    integer         chain;
    integer         position;
    integer         gap;
    integer         next_one;
    integer         errors;
    integer         failed_chains;
    integer         first_error;
    integer         length;
    integer         seen_length;
    integer         seen_parity;
    integer         offset;
    integer         flip;
    integer         compared;
    reg             parity;
    reg             expected;
    reg             matches;

    initial begin
        scan_in = {CHAINS{1'b0}};
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("SCAN FAIL no chain table (+chains=FILE)");
            $finish;
        end
        $readmemh(table_file, chain_table);

        // Chain table
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^chain_table[chain] === 1'bx || chain_table[chain][15:0] == 0) begin
                $display("SCAN FAIL chain %0d has no length in the table", chain);
                $finish;
            end
            if (chain_table[chain][15:0] > longest)
                longest = chain_table[chain][15:0];
        end
        if (longest > MAX_LENGTH) begin
            $display("SCAN FAIL longest chain %0d exceeds MAX_LENGTH %0d", longest, MAX_LENGTH);
            $finish;
        end
        pattern_length = longest + MARGIN;
        cycles         = longest + pattern_length;

        // Patterns: alternating bits, then walking ones with a growing gap,
        // then a pseudo-random tail seeded by the chain number. No shift
        // of the whole pattern matches itself, so a wrong length shows.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            pattern[chain] = {DEPTH{1'b0}};
            lfsr     = (31'h5a5a_0001 ^ (chain * 31'h0101_0101)) | 31'd1;
            gap      = 1;
            next_one = ALTERNATING + (chain % 7);
            for (position = 0; position < pattern_length; position = position + 1) begin
                if (position < ALTERNATING) begin
                    pattern[chain][position] = position[0] ^ chain[0];
                end else if (position < ALTERNATING + longest / 2) begin
                    if (position == next_one) begin
                        pattern[chain][position] = 1'b1;
                        gap      = gap + 1;
                        next_one = position + gap;
                    end
                end else begin
                    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                    pattern[chain][position] = lfsr[0];
                end
            end
        end

        // A few cycles run first so that the clock gates' latches settle. A
        // gate that starts unknown passes no first edge, and the head of its
        // chain would lose the first bit.
        repeat (WARM_UP) @(negedge clock);

        // Inputs change and the outputs are sampled on the falling edge, so
        // captured bit n is a chain's output after n rising edges.
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            scan_in[chain] = pattern[chain][0];
        for (position = 1; position < cycles; position = position + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                captured[chain][position] = scan_out[chain];
                scan_in[chain] = (position < pattern_length) ? pattern[chain][position] : 1'b0;
            end
        end

        // Check
        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length      = chain_table[chain][15:0];
            parity      = chain_table[chain][16];
            errors      = 0;
            first_error = -1;
            for (position = length; position < length + pattern_length && position < cycles; position = position + 1) begin
                expected = pattern[chain][position - length] ^ parity;
                if (captured[chain][position] !== expected) begin
                    errors = errors + 1;
                    if (first_error < 0)
                        first_error = position;
                end
            end

            if (errors == 0) begin
                $display("SCAN chain %0d length %0d parity %0d PASS", chain, length, parity);
            end else begin
                failed_chains = failed_chains + 1;

                // Search for the length and parity the netlist does show,
                // over at least MARGIN bits.
                seen_length = -1;
                seen_parity = 0;
                for (offset = 1; offset + MARGIN <= cycles; offset = offset + 1) begin
                    for (flip = 0; flip < 2; flip = flip + 1) begin
                        matches  = 1'b1;
                        compared = 0;
                        for (position = offset; position < cycles && position - offset < pattern_length; position = position + 1) begin
                            if (captured[chain][position] !== (pattern[chain][position - offset] ^ flip[0]))
                                matches = 1'b0;
                            compared = compared + 1;
                        end
                        if (matches && compared >= MARGIN && seen_length < 0) begin
                            seen_length = offset;
                            seen_parity = flip;
                        end
                    end
                end

                if (seen_length > 0)
                    $display("SCAN chain %0d length %0d parity %0d FAIL %0d of %0d bits wrong from cycle %0d, shifts as length %0d parity %0d",
                             chain, length, parity, errors, pattern_length, first_error, seen_length, seen_parity);
                else
                    $display("SCAN chain %0d length %0d parity %0d FAIL %0d of %0d bits wrong from cycle %0d, no shift of the pattern seen",
                             chain, length, parity, errors, pattern_length, first_error);
            end
        end

        if (failed_chains == 0)
            $display("SCAN PASS chains %0d longest %0d cycles %0d", CHAINS, longest, cycles);
        else
            $display("SCAN FAIL chains %0d failed %0d longest %0d cycles %0d", CHAINS, failed_chains, longest, cycles);
        $finish;
    end

endmodule

// ============================================================================
// Tile
// ============================================================================

module scan_shift_tile_tb;

    localparam HALF_PERIOD = 5.0;

    reg core_clk;
    initial core_clk = 1'b0;
    always #HALF_PERIOD core_clk = ~core_clk;

    wire [1:0] scan_in;
    wire [1:0] scan_out;

    // Functional inputs are held low and reset is asserted: with scan_en
    // high neither may reach a chain.
    fpu_tile dut (
        .core_clk     (core_clk),
        .rst_n        (1'b0),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .fence_req    (1'b0),
        .fenced       (),
        .in_valid     (1'b0),
        .in_opcode    (5'd0),
        .in_rm        (3'd0),
        .in_operand_a (32'd0),
        .in_operand_b (32'd0),
        .in_operand_c (32'd0),
        .in_tag       (5'd0),
        .in_core      (3'd0),
        .issue_ready  (),
        .div_ready    (),
        .out_valid    (),
        .out_data     (),
        .out_flags    (),
        .out_tag      (),
        .out_core     (),
        .out_pop      (1'b0)
    );

    scan_shift_check #(.CHAINS(2)) check (
        .clock    (core_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule

// ============================================================================
// Top
// ============================================================================

module scan_shift_top_tb;

    localparam HALF_PERIOD = 5.0;
    localparam CORES       = 32;

    reg core_clk;
    initial core_clk = 1'b0;
    always #HALF_PERIOD core_clk = ~core_clk;

    wire [31:0] scan_in;
    wire [31:0] scan_out;

    smelt_fpu dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .req_valid     ({CORES{1'b0}}),
        .req_opcode    ({CORES{5'd0}}),
        .req_rm        ({CORES{3'd0}}),
        .req_operand_a ({CORES{32'd0}}),
        .req_operand_b ({CORES{32'd0}}),
        .req_operand_c ({CORES{32'd0}}),
        .req_tile      ({CORES{2'd0}}),
        .req_tag       ({CORES{5'd0}}),
        .req_accept    (),
        .req_nack      (),
        .res_valid     (),
        .res_data      (),
        .res_flags     (),
        .res_tag       ()
    );

    scan_shift_check #(.CHAINS(32)) check (
        .clock    (core_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
