// Load-return handshake and per-bank credits in the south strip.
// An accepted beat goes from the pins straight to every slice's port register, and
// enters the slice's per-bank queue of 4 entries one edge later. We keep one credit
// per queue entry, take one when a beat is accepted and give it back when slice 0
// reports the entry written, and ld_ret_ready only rises while every bank can take
// the beats that may still arrive.
module exu_load_return (
  input  logic         clk,
  input  logic         rst_n,

  // Load-return port
  input  logic         ld_ret_valid,
  output logic         ld_ret_ready,
  input  logic [511:0] ld_ret_data,
  input  logic [4:0]   ld_ret_reg,
  input  logic [2:0]   ld_ret_warp,
  input  logic         ld_ret_pass,
  input  logic [15:0]  ld_ret_mask,

  // Beat toward the slices
  output logic         beat_valid,
  output logic         beat_pass,
  output logic [4:0]   beat_reg,
  output logic [2:0]   beat_warp,
  output logic [15:0]  beat_mask,
  output logic [511:0] beat_data,

  // Write reports of slice 0
  input  logic         report_valid,
  input  logic [1:0]   report_bank,
  input  logic [4:0]   report_reg,
  input  logic [2:0]   report_warp,

  output logic         done_valid,
  output logic [4:0]   done_register,
  output logic [2:0]   done_warp,

  output logic         queues_empty
);

  import exu_pkg::*;

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  // Beat toward the slices
  assign beat_valid = ld_ret_valid && ld_ret_ready;
  assign beat_pass  = ld_ret_pass;
  assign beat_reg   = ld_ret_reg;
  assign beat_warp  = ld_ret_warp;
  assign beat_mask  = ld_ret_mask;
  assign beat_data  = ld_ret_data;

  // Accepted beat, for the credits
  logic       accepted;
  logic [1:0] accepted_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    accepted_bank <= bank_of(ld_ret_reg, ld_ret_warp, ld_ret_pass);
  end

  // Write reports
  logic [1:0] done_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_bank     <= report_bank;
    done_register <= report_reg;
    done_warp     <= report_warp;
  end

  // Credits per bank
  logic [3:0][2:0] credit;
  logic [3:0][2:0] next_credit;
  logic [3:0]      bank_open;

  // A beat taken in this cycle is not in accepted_bank yet, so while ld_ret_ready is high we
  // keep two credits per bank in hand: one for that beat and one for a beat in the next
  // cycle. A credit comes back three edges after the slice writes its entry, which only
  // adds to the margin.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      next_credit[b] = credit[b]
                     - 3'(accepted && accepted_bank == 2'(b))
                     + 3'(done_valid && done_bank == 2'(b));
      bank_open[b]   = next_credit[b] >= (ld_ret_ready ? 3'd2 : 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit       <= {4{QUEUE_DEPTH}};
      ld_ret_ready <= 1'b0;
    end else begin
      credit       <= next_credit;
      ld_ret_ready <= bank_open == 4'hF;
    end
  end

  assign queues_empty = credit == {4{QUEUE_DEPTH}} && !accepted;

endmodule
