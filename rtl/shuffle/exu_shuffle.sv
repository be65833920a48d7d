// Warp shuffle unit. Every SHFL command on op_ (one per pass) runs down a short
// pipeline: at stage 3 its pass rows from the four slices land in one of two source
// sets, at stage 4 the source thread of each of its 16 destinations is registered, and
// at stage 5 the 32:1 crossbar fills the destination registers of that pass. An index
// shuffle's per-thread source indices come with the rows and are used at stage 4. We
// alternate the two sets per shuffle, so a shuffle can start every 2 cycles while the
// previous one still forms its second pass.
module exu_shuffle (
  input  logic         clk,
  input  logic         rst_n,

  // Pass commands from the top spine
  input  logic         op_valid,
  input  logic         op_last,
  input  logic [3:0]   op_opcode,
  input  logic [1:0]   op_pass,
  input  logic [13:0]  op_imm,

  // Source rows from the slices
  input  logic         shf_src0_valid,
  input  logic         shf_src0_pass,
  input  logic [127:0] shf_src0_data,
  input  logic [19:0]  shf_src0_index,
  input  logic         shf_src1_valid,
  input  logic         shf_src1_pass,
  input  logic [127:0] shf_src1_data,
  input  logic [19:0]  shf_src1_index,
  input  logic         shf_src2_valid,
  input  logic         shf_src2_pass,
  input  logic [127:0] shf_src2_data,
  input  logic [19:0]  shf_src2_index,
  input  logic         shf_src3_valid,
  input  logic         shf_src3_pass,
  input  logic [127:0] shf_src3_data,
  input  logic [19:0]  shf_src3_index,

  // Destination rows to the slices
  output logic         shf_dst0_valid,
  output logic         shf_dst0_pass,
  output logic [127:0] shf_dst0_data,
  output logic         shf_dst1_valid,
  output logic         shf_dst1_pass,
  output logic [127:0] shf_dst1_data,
  output logic         shf_dst2_valid,
  output logic         shf_dst2_pass,
  output logic [127:0] shf_dst2_data,
  output logic         shf_dst3_valid,
  output logic         shf_dst3_pass,
  output logic [127:0] shf_dst3_data,

  // Scan
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  import exu_pkg::OP_SHFL;

  typedef struct packed {
    logic       pass;
    logic       set;
    logic [1:0] mode;
    logic [2:0] width;
    logic [4:0] offset;
  } command_t;

  // Reserved immediate bits and unstitched scan inputs
  logic unused_inputs;
  assign unused_inputs = ^{op_imm[11], op_imm[7:5], scan_in};

  assign scan_out = '0;

  // Reset and op_ port registers
  // These stay on the free-running clock, so the clock gate enable comes from flops only.
  logic       reset_n_q;
  logic       op_valid_q;
  logic       op_last_q;
  logic [3:0] op_opcode_q;
  logic [1:0] op_pass_q;
  logic [1:0] op_mode_q;
  logic [2:0] op_width_q;
  logic [4:0] op_offset_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_last_q <= op_last;
    op_opcode_q <= op_opcode;
    op_pass_q <= op_pass;
    op_mode_q <= op_imm[13:12];
    op_width_q <= op_imm[10:8];
    op_offset_q <= op_imm[4:0];
  end

  // Command decode
  logic     shuffle_command;
  logic     set_pointer_q;
  command_t command;

  assign shuffle_command = op_valid_q && op_last_q && op_opcode_q == OP_SHFL && !op_pass_q[1];

  assign command.pass = op_pass_q[0];
  assign command.set = op_pass_q[0] ? set_pointer_q : !set_pointer_q;
  assign command.mode = op_mode_q;
  assign command.width = op_width_q;
  assign command.offset = op_offset_q;

  // Root clock gate
  logic       gated_clk;
  logic       clock_enable;
  logic [3:1] stage_valid;
  logic       crossbar_valid_q;
  logic [3:0] source_valid_q;
  logic [3:0] dst_valid_q;

  assign clock_enable = !reset_n_q || shuffle_command || (|stage_valid) || crossbar_valid_q || (|source_valid_q) || (|dst_valid_q);

  exu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Set of the latest pass 0 command
  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      set_pointer_q <= 1'b0;
    end else if (shuffle_command && !op_pass_q[0]) begin
      set_pointer_q <= !set_pointer_q;
    end
  end

  // Command pipeline, stages 1 to 3
  command_t stage_command [1:3];

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], shuffle_command};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_command[1] <= command;
    stage_command[2] <= stage_command[1];
    stage_command[3] <= stage_command[2];
  end

  // Source set load enables, indexed {set, pass}
  logic [3:0] source_load_q;

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      source_load_q <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        source_load_q[group] <= stage_valid[1] && {stage_command[1].set, stage_command[1].pass} == 2'(group);
      end
    end
  end

  // Source rows and their flags
  logic [127:0] source_row [4];
  logic [3:0]   source_pass_q;

  assign source_row[0] = shf_src0_data;
  assign source_row[1] = shf_src1_data;
  assign source_row[2] = shf_src2_data;
  assign source_row[3] = shf_src3_data;

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      source_valid_q <= '0;
      source_pass_q <= '0;
    end else begin
      source_valid_q <= {shf_src3_valid, shf_src2_valid, shf_src1_valid, shf_src0_valid};
      source_pass_q <= {shf_src3_pass, shf_src2_pass, shf_src1_pass, shf_src0_pass};
    end
  end

  // Source sets, thread 8s+4p+j from slice s, pass p, row position j
  logic [31:0] source_thread [2][32];

  always_ff @(posedge gated_clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int slice = 0; slice < 4; slice++) begin
          for (int position = 0; position < 4; position++) begin
            if (source_load_q[2 * set + pass]) begin
              source_thread[set][8 * slice + 4 * pass + position] <= source_row[slice][32 * position +: 32];
            end
          end
        end
      end
    end
  end

  // Index shuffle source indices of the pass in stage 3, slot 4s+j from slice s, row position j
  logic [19:0] index_row [4];
  logic [4:0]  lane_index_q [16];

  assign index_row[0] = shf_src0_index;
  assign index_row[1] = shf_src1_index;
  assign index_row[2] = shf_src2_index;
  assign index_row[3] = shf_src3_index;

  always_ff @(posedge gated_clk) begin
    if (|source_load_q) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int position = 0; position < 4; position++) begin
          lane_index_q[4 * slice + position] <= index_row[slice][5 * position +: 5];
        end
      end
    end
  end

  // Width mask
  logic [4:0] width_mask;

  always_comb begin
    case (stage_command[3].width)
      3'd0:    width_mask = 5'h00;
      3'd1:    width_mask = 5'h01;
      3'd2:    width_mask = 5'h03;
      3'd3:    width_mask = 5'h07;
      3'd4:    width_mask = 5'h0f;
      default: width_mask = 5'h1f;
    endcase
  end

  // Source index per destination slot 4s+j
  logic [4:0] source_index [16];

  for (genvar slot = 0; slot < 16; slot++) begin : g_index
    localparam logic [3:0] SLOT = 4'(slot);

    exu_shuffle_source_index u_index (
      .destination ({SLOT[3:2], stage_command[3].pass, SLOT[1:0]}),
      .mode        (stage_command[3].mode),
      .width_mask  (width_mask),
      .offset      (stage_command[3].offset),
      .lane_index  (lane_index_q[slot]),
      .source      (source_index[slot])
    );
  end

  // All four rows of the pass in stage 3 arrived
  logic rows_arrived;

  assign rows_arrived = (&source_valid_q) && source_pass_q == {4{stage_command[3].pass}};

  // Stage 4, crossbar select
  // The set select is kept as one copy per source thread, because a single flop would
  // drive 1024 mux inputs and its buffer tree alone takes half the cycle.
  logic        crossbar_pass_q;
  logic [31:0] crossbar_set_q;
  logic        crossbar_rows_q;
  logic [4:0]  crossbar_select_q [16];

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      crossbar_valid_q <= 1'b0;
    end else begin
      crossbar_valid_q <= stage_valid[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    crossbar_pass_q <= stage_command[3].pass;
    crossbar_set_q <= {32{stage_command[3].set}};
    crossbar_rows_q <= rows_arrived;
    crossbar_select_q <= source_index;
  end

  // Return check
  // A pass 0 row returns only when the pass 1 rows land right behind it, and a pass 1
  // row only after its pass 0 row, so a slice never writes a row built from a missing source.
  logic return_valid;
  logic first_pass_returned_q;

  always_comb begin
    if (crossbar_pass_q) begin
      return_valid = crossbar_valid_q && first_pass_returned_q;
    end else begin
      return_valid = crossbar_valid_q && crossbar_rows_q && stage_valid[3] && stage_command[3].pass && rows_arrived;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      first_pass_returned_q <= 1'b0;
    end else begin
      first_pass_returned_q <= return_valid && !crossbar_pass_q;
    end
  end

  // Crossbar
  logic [31:0]  source_view [32];
  logic [127:0] crossbar_row [4];

  always_comb begin
    for (int thread = 0; thread < 32; thread++) begin
      source_view[thread] = crossbar_set_q[thread] ? source_thread[1][thread] : source_thread[0][thread];
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      for (int position = 0; position < 4; position++) begin
        crossbar_row[slice][32 * position +: 32] = source_view[crossbar_select_q[4 * slice + position]];
      end
    end
  end

  // Destination port registers
  logic [3:0]   dst_pass_q;
  logic [127:0] dst_data_q [4];

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      dst_valid_q <= '0;
      dst_pass_q <= '0;
    end else begin
      dst_valid_q <= {4{return_valid}};
      dst_pass_q <= {4{crossbar_pass_q}};
    end
  end

  always_ff @(posedge gated_clk) begin
    dst_data_q <= crossbar_row;
  end

  assign shf_dst0_valid = dst_valid_q[0];
  assign shf_dst0_pass = dst_pass_q[0];
  assign shf_dst0_data = dst_data_q[0];
  assign shf_dst1_valid = dst_valid_q[1];
  assign shf_dst1_pass = dst_pass_q[1];
  assign shf_dst1_data = dst_data_q[1];
  assign shf_dst2_valid = dst_valid_q[2];
  assign shf_dst2_pass = dst_pass_q[2];
  assign shf_dst2_data = dst_data_q[2];
  assign shf_dst3_valid = dst_valid_q[3];
  assign shf_dst3_pass = dst_pass_q[3];
  assign shf_dst3_data = dst_data_q[3];

endmodule
