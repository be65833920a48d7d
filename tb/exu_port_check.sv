// Partition ports that the top does not read: load-return reports and shuffle result rows
// Load-return reports and shuffle result rows at one slice's ports
module exu_slice_port_check (
  input logic         clk,
  input logic         rst_n,
  input logic         op_valid,
  input logic         op_last,
  input logic [3:0]   op_opcode,
  input logic [2:0]   op_warp,
  input logic [1:0]   op_pass,
  input logic [1:0]   op_slice,
  input logic         shf_dst_valid,
  input logic         shf_dst_pass,
  input logic [127:0] shf_dst_data,
  input logic         ld_ret_valid,
  input logic         ld_ret_pass,
  input logic [4:0]   ld_ret_reg,
  input logic [2:0]   ld_ret_warp,
  input logic         ld_ret_done_valid,
  input logic [1:0]   ld_ret_done_bank,
  input logic [4:0]   ld_ret_done_reg,
  input logic [2:0]   ld_ret_done_warp,
  input logic         ld_ret_done_pass
);

  import exu_pkg::*;
  import exu_ref_pkg::*;
  import exu_tb_pkg::*;

  // Beat at A, queue at A+1, write at A+2 at the earliest, report register at the write plus one
  localparam int REPORT_MIN_EDGES = 4;

  // Watchdog: 16 queued entries at one write in any three edges, plus the report
  localparam int REPORT_MAX_EDGES = 64;

  // Result row of a command, sampled six edges after its op_ register load
  localparam int ROW_EDGES = 6;

  typedef struct {
    bit [4:0]        register_number;
    bit [2:0]        warp;
    bit              pass;
    longint unsigned accepted;
  } beat_t;

  typedef struct {
    longint unsigned due;
    bit              pass;
    bit [2:0]        warp;
    bit [127:0]      data;
    bit [3:0]        defined;
  } row_t;

  beat_t           queue [4][$];
  row_t            rows [$];
  row_t            row;
  beat_t           beat;
  shuffle_result_t shuffle [8];
  int unsigned     next_shuffle [8] = '{default: 0};
  bit [10:0]       held = '0;
  bit              reset_before = 1'b0;
  bit              reset_seen = 1'b0;
  longint unsigned edge_count = 0;
  int              slice;
  int              bank;
  int              thread;

  function automatic int bank_of_beat(bit [4:0] register_number, bit [2:0] warp, bit pass);
    return (register_number + warp + 2 * pass) % 4;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    slice = op_slice;
    if (rst_n !== 1'b1 || reset_before) begin
      for (int b = 0; b < 4; b++)
        queue[b].delete();
      rows.delete();
      next_shuffle = '{default: 0};
      held = '0;
      if (rst_n !== 1'b1)
        reset_seen |= rst_n === 1'b0;
    end else if (reset_seen) begin

      // Load-return report against the oldest beat of its bank
      if (ld_ret_done_valid === 1'b1) begin
        bank = ld_ret_done_bank;
        if (queue[bank].size() == 0) begin
          fail($sformatf("slice %0d reports a load-return write to bank %0d with no beat queued there", slice,
                         bank));
          $error("load-return report with no beat");
        end else begin
          beat = queue[bank].pop_front();
          if (ld_ret_done_reg !== beat.register_number || ld_ret_done_warp !== beat.warp
              || ld_ret_done_pass !== beat.pass)
          begin
            fail($sformatf("slice %0d reports bank %0d r%0d warp %0d half %0d, expected r%0d warp %0d half %0d",
                           slice, bank, ld_ret_done_reg, ld_ret_done_warp, ld_ret_done_pass,
                           beat.register_number, beat.warp, beat.pass));
            $error("load-return report fields");
          end
          if (edge_count - beat.accepted < REPORT_MIN_EDGES) begin
            fail($sformatf("slice %0d reports a load-return write %0d edges after its beat, at least %0d",
                           slice, edge_count - beat.accepted, REPORT_MIN_EDGES));
            $error("load-return report early");
          end
          reports_checked++;
        end
        held = {ld_ret_done_bank, ld_ret_done_reg, ld_ret_done_warp, ld_ret_done_pass};
      end else if ({ld_ret_done_bank, ld_ret_done_reg, ld_ret_done_warp, ld_ret_done_pass} !== held) begin
        fail($sformatf("slice %0d load-return report fields changed with no report", slice));
        $error("load-return report fields not held");
        held = {ld_ret_done_bank, ld_ret_done_reg, ld_ret_done_warp, ld_ret_done_pass};
      end
      for (int b = 0; b < 4; b++)
        if (queue[b].size() != 0 && edge_count - queue[b][0].accepted > REPORT_MAX_EDGES) begin
          fail($sformatf("slice %0d has not reported a load-return beat for bank %0d after %0d edges", slice, b,
                         REPORT_MAX_EDGES));
          $error("load-return report missing");
          void'(queue[b].pop_front());
        end
      if (ld_ret_valid === 1'b1) begin
        beat.register_number = ld_ret_reg;
        beat.warp = ld_ret_warp;
        beat.pass = ld_ret_pass;
        beat.accepted = edge_count;
        queue[bank_of_beat(ld_ret_reg, ld_ret_warp, ld_ret_pass)].push_back(beat);
      end

      // Shuffle result row against the model's result for the slice's four threads of that half
      if (rows.size() != 0 && rows[0].due == edge_count) begin
        row = rows.pop_front();
        if (shf_dst_valid !== 1'b1 || shf_dst_pass !== row.pass) begin
          fail($sformatf("slice %0d shuffle row of warp %0d half %0d came in as valid %b half %b", slice,
                         row.warp, row.pass, shf_dst_valid, shf_dst_pass));
          $error("shuffle row flags");
        end
        for (int position = 0; position < 4; position++)
          if (row.defined[position] && shf_dst_data[32 * position +: 32] !== row.data[32 * position +: 32]) begin
            fail($sformatf("slice %0d shuffle row of warp %0d: thread %0d got %08h, model %08h", slice, row.warp,
                           8 * slice + 4 * row.pass + position, shf_dst_data[32 * position +: 32],
                           row.data[32 * position +: 32]));
            $error("shuffle row data");
          end
        result_rows_checked++;
      end

      // Last commands of a shuffle take the warp's next result from the model
      if (op_valid === 1'b1 && op_last === 1'b1 && op_opcode == OP_SHFL) begin
        if (op_pass[0] == 1'b0) begin
          if (next_shuffle[op_warp] < model.shuffle_results[op_warp].size()) begin
            shuffle[op_warp] = model.shuffle_results[op_warp][next_shuffle[op_warp]];
          end else begin
            fail($sformatf("slice %0d runs a shuffle of warp %0d that the model has not issued", slice, op_warp));
            $error("shuffle not in the model");
          end
        end else begin
          next_shuffle[op_warp]++;
        end
        row.due = edge_count + ROW_EDGES;
        row.pass = op_pass[0];
        row.warp = op_warp;
        for (int position = 0; position < 4; position++) begin
          thread = 8 * slice + 4 * op_pass[0] + position;
          row.data[32 * position +: 32] = shuffle[op_warp].value[thread];
          row.defined[position] = shuffle[op_warp].defined[thread];
        end
        rows.push_back(row);
      end
    end
    reset_before = rst_n !== 1'b1;
  end

endmodule

// Result rows at the shuffle unit's ports: each pass's row six edges after its last command, on all
// four slices, and no flag raised between a reset and the first command
module exu_shuffle_port_check (
  input logic       clk,
  input logic       rst_n,
  input logic       op_valid,
  input logic       op_last,
  input logic [3:0] op_opcode,
  input logic [1:0] op_pass,
  input logic [3:0] dst_valid,
  input logic [3:0] dst_pass
);

  import exu_pkg::*;
  import exu_tb_pkg::*;

  localparam int ROW_EDGES = 6;

  typedef struct {
    longint unsigned due;
    bit              pass;
  } row_t;

  row_t            rows [$];
  row_t            row;
  bit              reset_before = 1'b0;
  bit              reset_seen = 1'b0;
  bit              after_reset = 1'b0;

  initial
    partition_checkers_bound = 1'b1;
  longint unsigned edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n !== 1'b1 || reset_before) begin
      rows.delete();
      after_reset = 1'b1;
      if (rst_n !== 1'b1)
        reset_seen |= rst_n === 1'b0;
    end else if (reset_seen) begin

      // Flags stay at their reset value until the unit takes a command
      if (after_reset) begin
        if (dst_valid !== 4'b0000 || dst_pass !== 4'b0000) begin
          fail($sformatf("shuffle unit drives valid %b half %b after reset with no command", dst_valid, dst_pass));
          $error("shuffle flags after reset");
        end
        flag_edges_after_reset++;
      end

      if (rows.size() != 0 && rows[0].due == edge_count) begin
        row = rows.pop_front();
        if (dst_valid !== 4'b1111 || dst_pass !== {4{row.pass}}) begin
          fail($sformatf("shuffle unit row of half %0d came out as valid %b half %b", row.pass, dst_valid,
                         dst_pass));
          $error("shuffle row flags");
        end
      end else if (dst_valid !== 4'b0000) begin
        fail($sformatf("shuffle unit drives valid %b with no row due", dst_valid));
        $error("shuffle row not due");
      end

      if (op_valid === 1'b1 && op_last === 1'b1 && op_opcode == OP_SHFL && op_pass[1] === 1'b0) begin
        row.due = edge_count + ROW_EDGES;
        row.pass = op_pass[0];
        rows.push_back(row);
        after_reset = 1'b0;
      end
    end
    reset_before = rst_n !== 1'b1;
  end

endmodule
