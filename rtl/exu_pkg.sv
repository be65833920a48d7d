// Shared encodings of the decoded op and the register mapping
package exu_pkg;

  // Opcodes
  localparam logic [3:0] OP_ADD   = 4'd0;
  localparam logic [3:0] OP_SUB   = 4'd1;
  localparam logic [3:0] OP_AND   = 4'd2;
  localparam logic [3:0] OP_OR    = 4'd3;
  localparam logic [3:0] OP_XOR   = 4'd4;
  localparam logic [3:0] OP_SHL   = 4'd5;
  localparam logic [3:0] OP_SHR   = 4'd6;
  localparam logic [3:0] OP_SRA   = 4'd7;
  localparam logic [3:0] OP_MIN   = 4'd8;
  localparam logic [3:0] OP_MAX   = 4'd9;
  localparam logic [3:0] OP_MOV   = 4'd10;
  localparam logic [3:0] OP_DOT4  = 4'd11;
  localparam logic [3:0] OP_DOT4U = 4'd12;
  localparam logic [3:0] OP_SHFL  = 4'd13;
  localparam logic [3:0] OP_LD    = 4'd14;
  localparam logic [3:0] OP_ST    = 4'd15;

  // Shuffle modes in imm[13:12]
  localparam logic [1:0] SHFL_IDX  = 2'd0;
  localparam logic [1:0] SHFL_UP   = 2'd1;
  localparam logic [1:0] SHFL_DOWN = 2'd2;
  localparam logic [1:0] SHFL_BFLY = 2'd3;

  // Operand-port beat kinds
  localparam logic [1:0] LSU_LOAD_ADDR  = 2'd0;
  localparam logic [1:0] LSU_STORE_ADDR = 2'd1;
  localparam logic [1:0] LSU_STORE_DATA = 2'd2;

  // Pass codes on op_pass
  localparam logic [1:0] PASS_LOW     = 2'd0;
  localparam logic [1:0] PASS_HIGH    = 2'd1;
  localparam logic [1:0] PASS_COMPACT = 2'd2;

  // issue_op fields
  localparam int OP_WARP_LSB   = 0;
  localparam int OP_OPCODE_LSB = 3;
  localparam int OP_DST_LSB    = 7;
  localparam int OP_SRC_A_LSB  = 12;
  localparam int OP_SRC_B_LSB  = 17;
  localparam int OP_SRC_C_LSB  = 22;
  localparam int OP_USE_IMM    = 27;
  localparam int OP_IMM_LSB    = 32;
  localparam int OP_MASK_LSB   = 64;

  // Register r of warp w, half h: bank (r + w + 2h) mod 4, row {w, r[4:1]}
  function automatic logic [1:0] bank_of(input logic [4:0] register, input logic [2:0] warp,
                                         input logic half);
    bank_of = register[1:0] + warp[1:0] + {half, 1'b0};
  endfunction

  function automatic logic [6:0] row_of(input logic [4:0] register, input logic [2:0] warp);
    row_of = {warp, register[4:1]};
  endfunction

endpackage
