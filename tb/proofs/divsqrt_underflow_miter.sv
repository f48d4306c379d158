// ============================================================================
// divsqrt_underflow_miter.sv  Divider against its RUP tininess mutant
// ============================================================================

// The divider's inputs come from rising-edge registers in the tile, so they
// are registered here as well. scan_en is left free because it only opens
// the clock gate. Both copies power up alike, and the reset is a free input.
module divsqrt_underflow_miter #(
    parameter CORNER = 0
) (
    input  wire        rst_in,
    input  wire        scan_en_in,
    input  wire        start_in,
    input  wire        is_sqrt_in,
    input  wire [2:0]  rm_in,
    input  wire [31:0] a_in,
    input  wire [31:0] b_in,
    input  wire        take_in
);

    localparam [3:0] STEP_NORMALIZE = 4'd0;
    localparam [3:0] STEP_PREPARE   = 4'd1;
    localparam [3:0] STEP_FIRST     = 4'd2;
    localparam [3:0] STEP_ROUND     = 4'd14;

    wire core_clk;
    wire settling;

    edge_clock u_clock (
        .core_clk (core_clk),
        .settling (settling)
    );

    reg        rst;
    reg        scan_en;
    reg        start;
    reg        is_sqrt;
    reg [2:0]  rm;
    reg [31:0] a;
    reg [31:0] b;
    reg        take;

    always @(posedge core_clk) begin
        rst     <= rst_in;
        scan_en <= scan_en_in;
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
        .scan_en (scan_en),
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
        .scan_en (scan_en),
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

    // ========================================================================
    // Register state of each copy
    // ========================================================================

    wire [7:0] control_golden = {u_golden.busy, u_golden.done_reg, u_golden.ready_reg, u_golden.step,
                                 u_golden.u_clock_gate.u_icg.enable_latched};
    wire [7:0] control_mutant = {u_mutant.busy, u_mutant.done_reg, u_mutant.ready_reg, u_mutant.step,
                                 u_mutant.u_clock_gate.u_icg.enable_latched};

    // Every datapath register but flags_reg, which alone the mutant can change
    wire [149:0] datapath_golden = {u_golden.op_sqrt, u_golden.round_mode, u_golden.result_sign, u_golden.special_reg,
                                    u_golden.invalid_reg, u_golden.divide_by_zero_reg, u_golden.exponent,
                                    u_golden.dividend, u_golden.divisor, u_golden.remainder,
                                    u_golden.quotient, u_golden.result_reg};
    wire [149:0] datapath_mutant = {u_mutant.op_sqrt, u_mutant.round_mode, u_mutant.result_sign, u_mutant.special_reg,
                                    u_mutant.invalid_reg, u_mutant.divide_by_zero_reg, u_mutant.exponent,
                                    u_mutant.dividend, u_mutant.divisor, u_mutant.remainder,
                                    u_mutant.quotient, u_mutant.result_reg};

    reg reset_seen = 1'b0;

    always @(posedge core_clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(*)
        if (settling)
            assume (control_golden == control_mutant && datapath_golden == datapath_mutant
                    && u_golden.flags_reg == u_mutant.flags_reg);

    // ========================================================================
    // Divider state
    // ========================================================================

    wire        busy      = u_golden.busy;
    wire [3:0]  step      = u_golden.step;
    wire        plain     = u_golden.special_reg == 2'd0;
    wire        divide_op = reset_seen & busy & plain & ~u_golden.op_sqrt;
    wire        root_op   = reset_seen & busy & plain & u_golden.op_sqrt;
    wire        iterating = (step >= STEP_FIRST) && (step <= STEP_ROUND);
    wire [3:0]  digits    = step - STEP_FIRST;
    wire [9:0]  exponent  = u_golden.exponent;
    wire [24:0] quotient  = u_golden.quotient;

    // Aligned dividend of the current divide, held from the prepare step
    reg [24:0] aligned_dividend;

    always @(posedge core_clk)
        if (busy && step == STEP_PREPARE)
            aligned_dividend <= u_golden.dividend_aligned;

    // Quotient patterns after k digits: all 2k+1 bits set, or all but bit 0
    wire [25:0] ones_wide  = (26'd1 << (2 * digits + 1)) - 26'd1;
    wire [24:0] ones       = ones_wide[24:0];
    wire [24:0] ones_but_0 = ones - 25'd1;
    wire [24:0] lead       = 25'd1 << (2 * digits);

    // Deficit 2D - X, which is at least 1, scaled by 4^k, in wide arithmetic.
    // While the quotient is all ones, R = D - (2D - X) * 4^k, which would be
    // negative at the twelfth digit. Eleven such digits and a 2 leave
    // R = 2D - (2D - X) * 2^24, which the bounds on X hold at zero or below.
    wire [63:0] divisor_wide   = {40'd0, u_golden.divisor};
    wire [63:0] remainder_wide = {38'd0, u_golden.remainder};
    wire [63:0] deficit        = (divisor_wide << 1) - {39'd0, aligned_dividend};
    wire [63:0] deficit_scaled = deficit << (2 * digits);

    // ========================================================================
    // Invariants
    // ========================================================================

    always @(*) begin
        if (!settling && reset_seen) begin

            // Control
            assert (busy + u_golden.done_reg + u_golden.ready_reg == 2'd1);
            assert (!busy || step <= STEP_ROUND);

            // Square root of a plain operand is positive and normal
            if (root_op) begin
                assert (!u_golden.result_sign);
                if (step == STEP_NORMALIZE)
                    assert (exponent >= 10'd1 && exponent <= 10'd254);
                else if (step == STEP_PREPARE)
                    assert ($signed(exponent) >= -10'sd22 && $signed(exponent) <= 10'sd254);
                else
                    assert (exponent >= 10'd52 && exponent <= 10'd190);
            end

            // Operands of a plain divide
            if (divide_op && step == STEP_NORMALIZE)
                assert (u_golden.dividend != 24'd0 && u_golden.divisor != 24'd0);
            if (divide_op && step == STEP_PREPARE)
                assert (u_golden.dividend[23] && u_golden.divisor[23]);

            // Divide recurrence, with X the aligned dividend, D the divisor
            // and R the remainder after k digits. X lies in [D, 2D) and is
            // odd only when it is the unshifted dividend.
            if (divide_op && iterating) begin
                assert (u_golden.divisor[23]);
                assert (aligned_dividend >= {1'b0, u_golden.divisor});
                assert ({1'b0, aligned_dividend} < {u_golden.divisor, 1'b0});
                assert (!aligned_dividend[0] || !aligned_dividend[24]);
                assert (u_golden.remainder < {2'b00, u_golden.divisor});
                assert (quotient >= lead && quotient <= ones);
                if (quotient == ones)
                    assert (remainder_wide + deficit_scaled == divisor_wide);
                if (quotient == ones_but_0)
                    assert (remainder_wide + deficit_scaled == (divisor_wide << 1));
            end

            // A divide never rounds from 24 ones with a guard or remainder
            if (divide_op && step == STEP_ROUND && quotient[24:1] == 24'hFFFFFF)
                assert (!quotient[0] && u_golden.remainder == 26'd0);

            // No plain op reaches the smallest normal by rounding, in either
            // copy, so the RUP arm of the tininess round-up is never read.
            if (busy && plain && step == STEP_ROUND) begin
                assert (!u_golden.u_round.reaches_normal);
                assert (u_golden.u_round.reaches_normal == u_mutant.u_round.reaches_normal);
            end
        end
    end

    // ========================================================================
    // Reachable cases
    // ========================================================================

    // The corner run divides significands 2 - 2^-23 and 1, whose quotient is
    // 24 ones with nothing after them, and leaves exponents, signs and mode
    // to the search.
    // Left to the search, those significands took up to 11 minutes to find.
    generate
        if (CORNER) begin : corner_operands
            always @(*)
                if (start_in && !is_sqrt_in)
                    assume (a_in[22:0] == 23'h7FFFFF && b_in[22:0] == 23'd0);
        end
    endgenerate

    // The changed term is read by a negative divide in RUP at exponent zero
    // whose 24 ones are exact. The other run reaches a negative divide in RUP
    // that raises UF and a square root at its rounding step.
    always @(*) begin
        if (!settling && reset_seen) begin
            if (CORNER) begin
                cover (divide_op && step == STEP_ROUND && quotient[24:1] == 24'hFFFFFF && exponent == 10'd0
                       && u_golden.result_sign && u_golden.round_mode == 3'd3);
            end else begin
                cover (done_golden && flags_golden[1] && u_golden.result_sign && u_golden.round_mode == 3'd3
                       && !u_golden.op_sqrt);
                cover (root_op && step == STEP_ROUND);
            end
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    always @(*) begin
        if (!settling) begin
            assert (control_golden == control_mutant);
            assert (datapath_golden == datapath_mutant);
            assert (ready_golden == ready_mutant);
            assert (done_golden == done_mutant);
            assert (result_golden == result_mutant);
            if (reset_seen && done_golden)
                assert (flags_golden == flags_mutant);
        end
    end

endmodule
