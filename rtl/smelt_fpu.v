// ============================================================================
// smelt_fpu.v  Shared FP32 pool of one 32-core cluster
// ============================================================================

module smelt_fpu #(
    parameter TILES_PER_GROUP = 4
) (
    input  wire          core_clk,
    input  wire          core_rst_n,
    input  wire          scan_en,
    input  wire [31:0]   scan_in,
    output wire [31:0]   scan_out,

    input  wire [31:0]   req_valid,
    input  wire [159:0]  req_opcode,
    input  wire [95:0]   req_rm,
    input  wire [1023:0] req_operand_a,
    input  wire [1023:0] req_operand_b,
    input  wire [1023:0] req_operand_c,
    input  wire [63:0]   req_tile,
    input  wire [159:0]  req_tag,
    output wire [31:0]   req_accept,
    output wire [31:0]   req_nack,

    output wire [31:0]   res_valid,
    output wire [1023:0] res_data,
    output wire [159:0]  res_flags,
    output wire [159:0]  res_tag
);

    localparam PAYLOAD   = 109;
    localparam RESULT    = 42;
    localparam OPERAND_A = 69;

    genvar c;
    genvar g;
    genvar n;

    function [2:0] core_in_group;
        input integer core;
        begin
            core_in_group = core[2:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire [3:0]            group_reset;
    wire [31:0]           port_reset;
    wire [15:0]           tile_rst_n;

    wire [127:0]          port_tile_request;
    wire [31:0]           port_divide_class;
    wire [32*PAYLOAD-1:0] port_payload;
    wire [127:0]          port_tile_grant;
    wire [31:0]           port_config_fence;
    wire [31:0]           port_config_read;
    wire                  config_accept;

    wire [127:0]          select;
    wire [15:0]           issue;
    wire [127:0]          grant;
    wire [15:0]           issue_ready;
    wire [15:0]           div_ready;
    wire [15:0]           fenced;
    wire [15:0]           fence_req;
    wire [15:0]           out_valid;
    wire [511:0]          out_data;
    wire [79:0]           out_flags;
    wire [79:0]           out_tag;
    wire [47:0]           out_core;
    wire [15:0]           out_pop;
    wire [511:0]          accept_count;
    wire [511:0]          request_count;

    wire [127:0]          writeback_pop;
    wire                  response_pop;
    wire [31:0]           result_valid;
    wire [32*RESULT-1:0]  result;

    wire                  mask_write;
    wire [15:0]           mask_data;
    wire                  read_strobe;
    wire [5:0]            read_select;
    wire [15:0]           fence_mask;
    wire [127:0]          group_read_word;
    wire [31:0]           north_read_word;
    wire [31:0]           south_read_word;
    wire [31:0]           read_word;
    wire                  response_valid;
    wire [RESULT-1:0]     response;

    // ------------------------------------------------------------------------
    // Reset pipeline
    // ------------------------------------------------------------------------

    reset_pipe u_reset (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .group_reset (group_reset),
        .port_reset  (port_reset),
        .tile_rst_n  (tile_rst_n)
    );

    // ------------------------------------------------------------------------
    // Core ports and writeback
    // ------------------------------------------------------------------------

    generate
        for (c = 0; c < 32; c = c + 1) begin : g_core
            localparam       GROUP   = c / 8;
            localparam       PORT    = c % 8;
            localparam [2:0] CORE    = core_in_group(c);
            localparam       SOURCES = TILES_PER_GROUP + ((c == 0) ? 1 : 0);

            wire [SOURCES-1:0]        source_valid;
            wire [SOURCES*RESULT-1:0] source_result;
            wire [SOURCES-1:0]        source_pop;

            genvar t;

            port_slice #(
                .CONFIG_PORT     ((c == 0) ? 1 : 0),
                .TILES_PER_GROUP (TILES_PER_GROUP)
            ) u_port (
                .core_clk      (core_clk),
                .port_reset    (port_reset[c]),
                .req_valid     (req_valid[c]),
                .req_opcode    (req_opcode[c*5 +: 5]),
                .req_rm        (req_rm[c*3 +: 3]),
                .req_operand_a (req_operand_a[c*32 +: 32]),
                .req_operand_b (req_operand_b[c*32 +: 32]),
                .req_operand_c (req_operand_c[c*32 +: 32]),
                .req_tile      (req_tile[c*2 +: 2]),
                .req_tag       (req_tag[c*5 +: 5]),
                .req_accept    (req_accept[c]),
                .req_nack      (req_nack[c]),
                .res_valid     (res_valid[c]),
                .res_data      (res_data[c*32 +: 32]),
                .res_flags     (res_flags[c*5 +: 5]),
                .res_tag       (res_tag[c*5 +: 5]),
                .tile_request  (port_tile_request[c*4 +: 4]),
                .divide_class  (port_divide_class[c]),
                .config_fence  (port_config_fence[c]),
                .config_read   (port_config_read[c]),
                .payload       (port_payload[c*PAYLOAD +: PAYLOAD]),
                .tile_grant    (port_tile_grant[c*4 +: 4]),
                .config_accept ((c == 0) ? config_accept : 1'b0),
                .result_valid  (result_valid[c]),
                .result        (result[c*RESULT +: RESULT])
            );

            // Heads naming this core, then the configuration response
            for (t = 0; t < 4; t = t + 1) begin : g_source
                if (t < TILES_PER_GROUP) begin : g_head
                    assign source_valid[t] = out_valid[4*GROUP+t] & (out_core[(4*GROUP+t)*3 +: 3] == CORE);
                    assign source_result[t*RESULT +: RESULT] = {out_data[(4*GROUP+t)*32 +: 32],
                                                                out_flags[(4*GROUP+t)*5 +: 5],
                                                                out_tag[(4*GROUP+t)*5 +: 5]};
                    assign writeback_pop[c*4 + t] = source_pop[t];
                end else begin : g_no_head
                    assign writeback_pop[c*4 + t] = 1'b0;
                end
            end

            if (c == 0) begin : g_response
                assign source_valid[TILES_PER_GROUP] = response_valid;
                assign source_result[TILES_PER_GROUP*RESULT +: RESULT] = response;
                assign response_pop = source_pop[TILES_PER_GROUP];
            end

            for (t = 0; t < 4; t = t + 1) begin : g_decision
                assign port_tile_grant[c*4 + t] = grant[(4*GROUP+t)*8 + PORT];
            end

            writeback_arbiter #(
                .SOURCES (SOURCES)
            ) u_writeback (
                .core_clk      (core_clk),
                .group_reset   (group_reset[GROUP]),
                .source_valid  (source_valid),
                .source_result (source_result),
                .pop           (source_pop),
                .result_valid  (result_valid[c]),
                .result        (result[c*RESULT +: RESULT])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tiles, arbiters and crossbar
    // ------------------------------------------------------------------------

    // Blocks exist only for the tiles that are built, and keep the tile
    // number 4g+t in their name at every size.
    generate
        for (n = 0; n < 16; n = n + (((n % 4) == TILES_PER_GROUP - 1) ? 5 - TILES_PER_GROUP : 1)) begin : g_tile
            localparam GROUP = n / 4;

            wire [PAYLOAD-1:0] low_bus;
            wire [PAYLOAD-1:0] high_bus;

            wire         in_valid;
            wire [4:0]   in_opcode;
            wire [2:0]   in_rm;
            wire [31:0]  in_operand_a;
            wire [31:0]  in_operand_b;
            wire [31:0]  in_operand_c;
            wire [4:0]   in_tag;
            wire [2:0]   in_core;

            wire [7:0]   request;
            wire [7:0]   divide_class;

            genvar k;

            for (k = 0; k < 8; k = k + 1) begin : g_port
                assign request[k] = port_tile_request[(8*GROUP+k)*4 + (n % 4)];
            end

            assign divide_class = port_divide_class[8*GROUP +: 8];

            tile_arbiter u_arbiter (
                .core_clk      (core_clk),
                .group_reset   (group_reset[GROUP]),
                .request       (request),
                .divide_class  (divide_class),
                .issue_ready   (issue_ready[n]),
                .div_ready     (div_ready[n]),
                .fenced        (fenced[n]),
                .fence_mask    (fence_mask[n]),
                .select        (select[n*8 +: 8]),
                .issue         (issue[n]),
                .grant         (grant[n*8 +: 8]),
                .fence_req     (fence_req[n]),
                .accept_count  (accept_count[n*32 +: 32]),
                .request_count (request_count[n*32 +: 32])
            );

            xbar_half #(
                .WIDTH (PAYLOAD)
            ) u_xbar_low (
                .select  (select[n*8 +: 4]),
                .payload (port_payload[(8*GROUP)*PAYLOAD +: 4*PAYLOAD]),
                .bus     (low_bus)
            );

            xbar_half #(
                .WIDTH (PAYLOAD)
            ) u_xbar_high (
                .select  (select[n*8+4 +: 4]),
                .payload (port_payload[(8*GROUP+4)*PAYLOAD +: 4*PAYLOAD]),
                .bus     (high_bus)
            );

            xbar_join u_xbar_join (
                .select       (select[n*8 +: 8]),
                .issue        (issue[n]),
                .low_bus      (low_bus),
                .high_bus     (high_bus),
                .in_valid     (in_valid),
                .in_opcode    (in_opcode),
                .in_rm        (in_rm),
                .in_operand_a (in_operand_a),
                .in_operand_b (in_operand_b),
                .in_operand_c (in_operand_c),
                .in_tag       (in_tag),
                .in_core      (in_core)
            );

            fpu_tile u_tile (
                .core_clk     (core_clk),
                .rst_n        (tile_rst_n[n]),
                .scan_en      (scan_en),
                .scan_in      (scan_in[2*n +: 2]),
                .scan_out     (scan_out[2*n +: 2]),
                .fence_req    (fence_req[n]),
                .fenced       (fenced[n]),
                .in_valid     (in_valid),
                .in_opcode    (in_opcode),
                .in_rm        (in_rm),
                .in_operand_a (in_operand_a),
                .in_operand_b (in_operand_b),
                .in_operand_c (in_operand_c),
                .in_tag       (in_tag),
                .in_core      (in_core),
                .issue_ready  (issue_ready[n]),
                .div_ready    (div_ready[n]),
                .out_valid    (out_valid[n]),
                .out_data     (out_data[n*32 +: 32]),
                .out_flags    (out_flags[n*5 +: 5]),
                .out_tag      (out_tag[n*5 +: 5]),
                .out_core     (out_core[n*3 +: 3]),
                .out_pop      (out_pop[n])
            );
        end

        // Tiles not built at this size read as fenced with zero counts.
        for (n = 0; n < 16; n = n + 1) begin : g_tile_slot
            if ((n % 4) >= TILES_PER_GROUP) begin : g_absent
                assign grant[n*8 +: 8]           = 8'd0;
                assign fenced[n]                 = 1'b1;
                assign out_valid[n]              = 1'b0;
                assign accept_count[n*32 +: 32]  = 32'd0;
                assign request_count[n*32 +: 32] = 32'd0;
                assign scan_out[2*n +: 2]        = 2'd0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result pops
    // ------------------------------------------------------------------------

    generate
        for (n = 0; n < 16; n = n + 1) begin : g_pop
            localparam GROUP = n / 4;

            wire [7:0] core_pop;

            genvar k;

            for (k = 0; k < 8; k = k + 1) begin : g_core_pop
                assign core_pop[k] = writeback_pop[(8*GROUP+k)*4 + (n % 4)];
            end

            assign out_pop[n] = |core_pop;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    config_unit u_config (
        .core_clk       (core_clk),
        .group_reset    (group_reset[0]),
        .packet_fence   (port_config_fence[0]),
        .packet_read    (port_config_read[0]),
        .packet_operand (port_payload[OPERAND_A +: 16]),
        .packet_tag     (port_payload[4:0]),
        .accept         (config_accept),
        .mask_write     (mask_write),
        .mask_data      (mask_data),
        .read_strobe    (read_strobe),
        .read_select    (read_select),
        .read_word      (read_word),
        .response_valid (response_valid),
        .response       (response),
        .response_pop   (response_pop)
    );

    // Each group gets its own launch register at edge 2 and relay at edge 3,
    // so that the mask reaches the farthest arbiter in three short hops.
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            wire [11:0] launch;
            wire [11:0] relay;

            config_relay #(
                .WIDTH (12)
            ) u_launch (
                .core_clk (core_clk),
                .d        ({mask_write, mask_data[4*g +: 4], read_strobe, read_select}),
                .q        (launch)
            );

            config_relay #(
                .WIDTH (12)
            ) u_relay (
                .core_clk (core_clk),
                .d        (launch),
                .q        (relay)
            );

            group_config #(
                .GROUP (g)
            ) u_group_config (
                .core_clk      (core_clk),
                .group_reset   (group_reset[g]),
                .mask_write    (relay[11]),
                .mask_data     (relay[10:7]),
                .read_strobe   (relay[6]),
                .read_select   (relay[5:0]),
                .accept_count  (accept_count[g*128 +: 128]),
                .request_count (request_count[g*128 +: 128]),
                .fenced        (fenced[4*g +: 4]),
                .fence_mask    (fence_mask[4*g +: 4]),
                .read_word     (group_read_word[g*32 +: 32])
            );
        end
    endgenerate

    // Read return. The groups' words never overlap, so they merge by OR.
    config_relay #(
        .WIDTH (32)
    ) u_read_north (
        .core_clk (core_clk),
        .d        (group_read_word[31:0] | group_read_word[63:32]),
        .q        (north_read_word)
    );

    config_relay #(
        .WIDTH (32)
    ) u_read_south (
        .core_clk (core_clk),
        .d        (group_read_word[95:64] | group_read_word[127:96]),
        .q        (south_read_word)
    );

    config_relay #(
        .WIDTH (32)
    ) u_read_west (
        .core_clk (core_clk),
        .d        (north_read_word | south_read_word),
        .q        (read_word)
    );

endmodule
