// ============================================================================
// divsqrt_edge_miter.sv  Divider against its gate clocked on the other edge
// ============================================================================

// The divider's inputs come from rising-edge registers in the tile, so they
// are registered here as well. Both copies power up alike, which every
// power-up of the mutant allows of the original. The reset is a free input.
module divsqrt_edge_miter (
    input  wire        rst_in,
    input  wire        start_in,
    input  wire        is_sqrt_in,
    input  wire [2:0]  rm_in,
    input  wire [31:0] a_in,
    input  wire [31:0] b_in,
    input  wire        take_in
);

    wire core_clk;
    wire settling;

    edge_clock u_clock (
        .core_clk (core_clk),
        .settling (settling)
    );

    reg        rst;
    reg        start;
    reg        is_sqrt;
    reg [2:0]  rm;
    reg [31:0] a;
    reg [31:0] b;
    reg        take;

    always @(posedge core_clk) begin
        rst     <= rst_in;
        start   <= start_in;
        is_sqrt <= is_sqrt_in;
        rm      <= rm_in;
        a       <= a_in;
        b       <= b_in;
        take    <= take_in;
    end

    wire        ready_golden;
    wire        done_golden;
    wire [31:0] result_golden;
    wire [4:0]  flags_golden;
    wire        ready_mutant;
    wire        done_mutant;
    wire [31:0] result_mutant;
    wire [4:0]  flags_mutant;

    divsqrt u_golden (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (1'b0),
        .start   (start),
        .is_sqrt (is_sqrt),
        .rm      (rm),
        .a       (a),
        .b       (b),
        .ready   (ready_golden),
        .done    (done_golden),
        .result  (result_golden),
        .flags   (flags_golden),
        .take    (take)
    );

    divsqrt_mutant u_mutant (
        .clk     (core_clk),
        .rst     (rst),
        .scan_en (1'b0),
        .start   (start),
        .is_sqrt (is_sqrt),
        .rm      (rm),
        .a       (a),
        .b       (b),
        .ready   (ready_mutant),
        .done    (done_mutant),
        .result  (result_mutant),
        .flags   (flags_mutant),
        .take    (take)
    );

    // Control and datapath registers of each copy
    wire [6:0] control_golden = {u_golden.busy, u_golden.done_reg, u_golden.ready_reg, u_golden.step};
    wire [6:0] control_mutant = {u_mutant.busy, u_mutant.done_reg, u_mutant.ready_reg, u_mutant.step};

    wire [154:0] datapath_golden = {u_golden.op_sqrt, u_golden.round_mode, u_golden.result_sign, u_golden.special_reg,
                                    u_golden.invalid_reg, u_golden.divide_by_zero_reg, u_golden.exponent,
                                    u_golden.dividend, u_golden.divisor, u_golden.remainder,
                                    u_golden.quotient, u_golden.result_reg, u_golden.flags_reg};
    wire [154:0] datapath_mutant = {u_mutant.op_sqrt, u_mutant.round_mode, u_mutant.result_sign, u_mutant.special_reg,
                                    u_mutant.invalid_reg, u_mutant.divide_by_zero_reg, u_mutant.exponent,
                                    u_mutant.dividend, u_mutant.divisor, u_mutant.remainder,
                                    u_mutant.quotient, u_mutant.result_reg, u_mutant.flags_reg};

    // Outputs are compared once the divider has seen a reset edge
    reg reset_seen = 1'b0;

    always @(posedge core_clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(*)
        if (settling)
            assume (control_golden == control_mutant && datapath_golden == datapath_mutant);

    // Outputs as the tile samples them, at the rising edge, and the states
    // of the control that a reset leaves out
    always @(posedge core_clk) begin
        if (reset_seen && !settling) begin
            assert (!(u_golden.busy && (u_golden.done_reg || u_golden.ready_reg)));
            assert (!(u_golden.done_reg && u_golden.ready_reg));
            assert (ready_golden == ready_mutant);
            assert (done_golden == done_mutant);
            if (done_golden) begin
                assert (result_golden == result_mutant);
                assert (flags_golden == flags_mutant);
            end
        end
    end

    // The mutant loads its datapath half a cycle early, so the two copies
    // agree at the end of the high phase, with or without a reset.
    always @(negedge core_clk) begin
        if (!settling) begin
            assert (control_golden == control_mutant);
            assert (datapath_golden == datapath_mutant);
        end
    end

endmodule
