// Pending-write scoreboard, one bit per register of each warp.
// A bit is set when the scheduler picks an op that writes the register, decoded per warp
// from the buffer heads to keep the pick short. Lane ops and shuffles clear it at their
// pass 1 bank write, from a token that follows the last command of pass 1 down a fixed
// delay line. Loads clear it when slice 0 has reported both halves written.
module exu_scoreboard (
  input  logic             clk,
  input  logic             rst_n,

  // Set at pick
  input  logic [7:0]       set_warps,
  input  logic [7:0][4:0]  set_registers,

  // Command issue register
  input  logic             cmd_valid,
  input  logic             cmd_last,
  input  logic             cmd_pass,
  input  logic [3:0]       cmd_opcode,
  input  logic [2:0]       cmd_warp,
  input  logic [4:0]       cmd_dst,

  // Load-return writes
  input  logic             done_valid,
  input  logic [2:0]       done_warp,
  input  logic [4:0]       done_register,

  output logic [7:0][31:0] pending,
  output logic             busy
);

  import exu_pkg::*;

  // The command register is edge I and the bank write is I+9, so eight stages follow it
  localparam int TOKEN_STAGES = 8;

  logic [TOKEN_STAGES-1:0]      token_valid;
  logic [TOKEN_STAGES-1:0][2:0] token_warp;
  logic [TOKEN_STAGES-1:0][4:0] token_register;
  logic                         token_start;

  assign token_start = cmd_valid && cmd_last && cmd_pass && cmd_opcode != OP_LD && cmd_opcode != OP_ST;

  // Write-back token delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[TOKEN_STAGES-2:0], token_start};
    end
  end

  always_ff @(posedge clk) begin
    token_warp     <= {token_warp[TOKEN_STAGES-2:0], cmd_warp};
    token_register <= {token_register[TOKEN_STAGES-2:0], cmd_dst};
  end

  // Pending and half-written bits
  logic [7:0][31:0] half_written;
  logic [7:0][31:0] set_mask;
  logic [7:0][31:0] clear_mask;
  logic [7:0][31:0] done_mask;

  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    done_mask  = '0;
    for (int w = 0; w < 8; w++) begin
      set_mask[w][set_registers[w]] = set_warps[w];
    end
    if (token_valid[TOKEN_STAGES-1]) begin
      clear_mask[token_warp[TOKEN_STAGES-1]][token_register[TOKEN_STAGES-1]] = 1'b1;
    end
    if (done_valid) begin
      done_mask[done_warp][done_register] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      half_written <= '0;
    end else begin
      pending      <= (pending & ~clear_mask & ~(done_mask & half_written)) | set_mask;
      half_written <= half_written ^ done_mask;
    end
  end

  assign busy = pending != '0;

endmodule
