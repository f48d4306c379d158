// ============================================================================
// smelt_defs.vh  Opcode, rounding-mode and flag encodings
// ============================================================================

// Arithmetic opcodes
localparam [4:0] OP_FMADD     = 5'd0;
localparam [4:0] OP_FMSUB     = 5'd1;
localparam [4:0] OP_FNMSUB    = 5'd2;
localparam [4:0] OP_FNMADD    = 5'd3;
localparam [4:0] OP_FADD      = 5'd4;
localparam [4:0] OP_FSUB      = 5'd5;
localparam [4:0] OP_FMUL      = 5'd6;
localparam [4:0] OP_FDIV      = 5'd7;
localparam [4:0] OP_FSQRT     = 5'd8;
localparam [4:0] OP_FMIN      = 5'd9;
localparam [4:0] OP_FMAX      = 5'd10;
localparam [4:0] OP_FEQ       = 5'd11;
localparam [4:0] OP_FLT       = 5'd12;
localparam [4:0] OP_FLE       = 5'd13;
localparam [4:0] OP_FCVT_W_S  = 5'd14;
localparam [4:0] OP_FCVT_WU_S = 5'd15;
localparam [4:0] OP_FCVT_S_W  = 5'd16;
localparam [4:0] OP_FCVT_S_WU = 5'd17;

// Configuration packets, core 0 only
localparam [4:0] OP_CFG_FENCE = 5'd28;
localparam [4:0] OP_CFG_READ  = 5'd29;

// Rounding modes
localparam [2:0] RM_RNE = 3'd0;
localparam [2:0] RM_RTZ = 3'd1;
localparam [2:0] RM_RDN = 3'd2;
localparam [2:0] RM_RUP = 3'd3;
localparam [2:0] RM_RMM = 3'd4;

// Exception flag positions
localparam FLAG_NV = 4;
localparam FLAG_DZ = 3;
localparam FLAG_OF = 2;
localparam FLAG_UF = 1;
localparam FLAG_NX = 0;

// Canonical NaN
localparam [31:0] CANONICAL_NAN = 32'h7FC00000;
