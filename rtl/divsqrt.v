// ============================================================================
// divsqrt.v  Radix-4 divide and square root unit
// ============================================================================

module divsqrt (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        start,
    input  wire        is_sqrt,
    input  wire [2:0]  rm,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire        ready,
    output wire        done,
    output wire [31:0] result,
    output wire [4:0]  flags,
    input  wire        take
);

    `include "smelt_defs.vh"

    // Step 0 normalizes, step 1 prepares the remainder, steps 2 to 13 each
    // retire one radix-4 digit and step 14 rounds.
    localparam [3:0] STEP_NORMALIZE = 4'd0;
    localparam [3:0] STEP_PREPARE   = 4'd1;
    localparam [3:0] STEP_ROUND     = 4'd14;

    localparam [1:0] SPECIAL_NONE     = 2'd0;
    localparam [1:0] SPECIAL_ZERO     = 2'd1;
    localparam [1:0] SPECIAL_INFINITY = 2'd2;
    localparam [1:0] SPECIAL_NAN      = 2'd3;

    // ========================================================================
    // Control
    // ========================================================================

    reg       busy;
    reg       done_reg;
    reg       ready_reg;
    reg [3:0] step;

    wire accept = start & ready_reg;

    always @(posedge clk) begin
        if (rst) begin
            busy      <= 1'b0;
            done_reg  <= 1'b0;
            ready_reg <= 1'b1;
            step      <= STEP_NORMALIZE;
        end else if (accept) begin
            busy      <= 1'b1;
            ready_reg <= 1'b0;
            step      <= STEP_NORMALIZE;
        end else if (busy) begin
            step <= step + 4'd1;
            if (step == STEP_ROUND) begin
                busy     <= 1'b0;
                done_reg <= 1'b1;
            end
        end else if (done_reg & take) begin
            done_reg  <= 1'b0;
            ready_reg <= 1'b1;
        end
    end

    assign ready = ready_reg;
    assign done  = done_reg;

    // Clock gate. The control registers above stay on the free-running clock
    // so that take and rst are seen while the gate is closed.
    wire gate_enable = start | busy | rst;
    wire iteration_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (iteration_clk)
    );

    // ========================================================================
    // Capture
    // ========================================================================

    wire        sign_a;
    wire        zero_a;
    wire        inf_a;
    wire        nan_a;
    wire        snan_a;
    wire [9:0]  exponent_a;
    wire [23:0] significand_a;
    wire        sign_b;
    wire        zero_b;
    wire        inf_b;
    wire        nan_b;
    wire        snan_b;
    wire [9:0]  exponent_b;
    wire [23:0] significand_b;

    divsqrt_unpack u_unpack_a (
        .operand     (a),
        .sign        (sign_a),
        .is_zero     (zero_a),
        .is_inf      (inf_a),
        .is_nan      (nan_a),
        .is_snan     (snan_a),
        .exponent    (exponent_a),
        .significand (significand_a)
    );

    divsqrt_unpack u_unpack_b (
        .operand     (b),
        .sign        (sign_b),
        .is_zero     (zero_b),
        .is_inf      (inf_b),
        .is_nan      (nan_b),
        .is_snan     (snan_b),
        .exponent    (exponent_b),
        .significand (significand_b)
    );

    // Special operands
    reg [1:0] special_kind;
    reg       special_invalid;
    reg       special_divide_by_zero;

    always @(*) begin
        special_kind           = SPECIAL_NONE;
        special_invalid        = 1'b0;
        special_divide_by_zero = 1'b0;
        if (is_sqrt) begin
            if (nan_a) begin
                special_kind    = SPECIAL_NAN;
                special_invalid = snan_a;
            end else if (zero_a) begin
                special_kind = SPECIAL_ZERO;
            end else if (sign_a) begin
                special_kind    = SPECIAL_NAN;
                special_invalid = 1'b1;
            end else if (inf_a) begin
                special_kind = SPECIAL_INFINITY;
            end
        end else begin
            if (nan_a | nan_b) begin
                special_kind    = SPECIAL_NAN;
                special_invalid = snan_a | snan_b;
            end else if ((inf_a & inf_b) | (zero_a & zero_b)) begin
                special_kind    = SPECIAL_NAN;
                special_invalid = 1'b1;
            end else if (inf_a) begin
                special_kind = SPECIAL_INFINITY;
            end else if (zero_b) begin
                special_kind           = SPECIAL_INFINITY;
                special_divide_by_zero = 1'b1;
            end else if (zero_a | inf_b) begin
                special_kind = SPECIAL_ZERO;
            end
        end
    end

    // Operation registers
    reg        op_sqrt;
    reg [2:0]  round_mode;
    reg        result_sign;
    reg [1:0]  special_reg;
    reg        invalid_reg;
    reg        divide_by_zero_reg;

    always @(posedge iteration_clk) begin
        if (!busy) begin
            op_sqrt            <= is_sqrt;
            round_mode         <= rm;
            result_sign        <= is_sqrt ? sign_a : (sign_a ^ sign_b);
            special_reg        <= special_kind;
            invalid_reg        <= special_invalid;
            divide_by_zero_reg <= special_divide_by_zero;
        end
    end

    // ========================================================================
    // Normalize
    // ========================================================================

    reg [9:0]  exponent;
    reg [23:0] dividend;
    reg [23:0] divisor;

    wire [23:0] normalized_dividend;
    wire [23:0] normalized_divisor;
    wire [4:0]  dividend_shift;
    wire [4:0]  divisor_shift;

    divsqrt_normalize u_normalize_dividend (
        .significand   (dividend),
        .normalized    (normalized_dividend),
        .leading_zeros (dividend_shift)
    );

    divsqrt_normalize u_normalize_divisor (
        .significand   (divisor),
        .normalized    (normalized_divisor),
        .leading_zeros (divisor_shift)
    );

    wire [9:0] divisor_adjust      = op_sqrt ? 10'd0 : {5'd0, divisor_shift};
    wire [9:0] normalized_exponent = exponent - {5'd0, dividend_shift} + divisor_adjust;

    // ========================================================================
    // Prepare
    // ========================================================================

    reg [25:0] remainder;
    reg [24:0] quotient;

    // Divide pre-shifts the dividend below the divisor so the quotient lies in [1, 2)
    wire        dividend_small   = dividend < divisor;
    wire [24:0] dividend_aligned = dividend_small ? {dividend, 1'b0} : {1'b0, dividend};
    wire [24:0] divide_first     = dividend_aligned - {1'b0, divisor};

    // Square root doubles the radicand for an odd unbiased exponent so the root lies in [1, 2)
    wire        unbiased_odd      = ~exponent[0];
    wire [25:0] radicand          = unbiased_odd ? {dividend, 2'b00} : {1'b0, dividend, 1'b0};
    wire [1:0]  root_first        = radicand[25:24] - 2'd1;
    wire [9:0]  root_exponent_sum = exponent + 10'd127;
    wire [9:0]  root_exponent     = {root_exponent_sum[9], root_exponent_sum[9:1]};

    // ========================================================================
    // Iterate
    // ========================================================================

    // Shifted remainder, 4R for divide and 16R plus four radicand bits for square root
    wire [29:0] shifted_remainder = op_sqrt ? {remainder, dividend[23:20]}
                                            : {2'b00, remainder, 2'b00};

    // Digit multiples, j*D for divide and 8Qj + j*j for square root
    wire [29:0] multiple_one  = op_sqrt ? {2'b00, quotient, 3'b001} : {6'd0, divisor};
    wire [29:0] multiple_two  = op_sqrt ? {1'b0, quotient, 4'b0100} : {5'd0, divisor, 1'b0};
    wire [29:0] multiple_high = op_sqrt ? {1'b0, quotient, 4'b1000} : {5'd0, divisor, 1'b0};

    // Trial differences. Digit three subtracts 2D + D or (16Q + 8) + (8Q + 1).
    wire [30:0] difference_one   = {1'b0, shifted_remainder} - {1'b0, multiple_one};
    wire [30:0] difference_two   = {1'b0, shifted_remainder} - {1'b0, multiple_two};
    wire [30:0] difference_three = {1'b0, shifted_remainder} - {1'b0, multiple_high} - {1'b0, multiple_one};

    // Largest digit whose difference is not negative
    reg [1:0]  digit;
    reg [25:0] next_remainder;

    always @(*) begin
        if (!difference_three[30]) begin
            digit          = 2'd3;
            next_remainder = difference_three[25:0];
        end else if (!difference_two[30]) begin
            digit          = 2'd2;
            next_remainder = difference_two[25:0];
        end else if (!difference_one[30]) begin
            digit          = 2'd1;
            next_remainder = difference_one[25:0];
        end else begin
            digit          = 2'd0;
            next_remainder = shifted_remainder[25:0];
        end
    end

    // ========================================================================
    // Datapath registers
    // ========================================================================

    always @(posedge iteration_clk) begin
        if (!busy) begin
            exponent <= is_sqrt ? exponent_a : (exponent_a - exponent_b + 10'd127);
            dividend <= significand_a;
            divisor  <= significand_b;
        end else if (step == STEP_NORMALIZE) begin
            exponent <= normalized_exponent;
            dividend <= normalized_dividend;
            divisor  <= normalized_divisor;
        end else if (step == STEP_PREPARE) begin
            if (op_sqrt) begin
                exponent  <= root_exponent;
                dividend  <= radicand[23:0];
                remainder <= {24'd0, root_first};
            end else begin
                exponent  <= exponent - {9'd0, dividend_small};
                remainder <= {2'b00, divide_first[23:0]};
            end
            quotient <= 25'd1;
        end else if (step != STEP_ROUND) begin
            dividend  <= {dividend[19:0], 4'd0};
            remainder <= next_remainder;
            quotient  <= {quotient[22:0], digit};
        end
    end

    // ========================================================================
    // Round
    // ========================================================================

    wire [31:0] rounded;
    wire        rounded_overflow;
    wire        rounded_underflow;
    wire        rounded_inexact;

    divsqrt_round u_round (
        .sign              (result_sign),
        .exponent          (exponent),
        .quotient          (quotient),
        .remainder_nonzero (remainder != 26'd0),
        .rm                (round_mode),
        .result            (rounded),
        .overflow          (rounded_overflow),
        .underflow         (rounded_underflow),
        .inexact           (rounded_inexact)
    );

    reg [31:0] final_result;
    reg [4:0]  final_flags;

    always @(*) begin
        case (special_reg)
            SPECIAL_ZERO: begin
                final_result = {result_sign, 31'd0};
                final_flags  = 5'b00000;
            end
            SPECIAL_INFINITY: begin
                final_result = {result_sign, 8'hFF, 23'd0};
                final_flags  = {1'b0, divide_by_zero_reg, 3'b000};
            end
            SPECIAL_NAN: begin
                final_result = CANONICAL_NAN;
                final_flags  = {invalid_reg, 4'b0000};
            end
            default: begin
                final_result = rounded;
                final_flags  = {2'b00, rounded_overflow, rounded_underflow, rounded_inexact | rounded_overflow};
            end
        endcase
    end

    // Result registers
    reg [31:0] result_reg;
    reg [4:0]  flags_reg;

    always @(posedge iteration_clk) begin
        if (busy & (step == STEP_ROUND)) begin
            result_reg <= final_result;
            flags_reg  <= final_flags;
        end
    end

    assign result = result_reg;
    assign flags  = flags_reg;

endmodule
