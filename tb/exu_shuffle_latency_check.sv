// Shuffle latency at a slice's ports: from the pass 0 command that reads register a to the write
// register of each pass
module exu_shuffle_latency_check (
  input logic       clk,
  input logic       rst_n,
  input logic       op_valid,
  input logic [3:0] op_opcode,
  input logic [1:0] op_pass,
  input logic [2:0] op_read,
  input logic       shf_dst_valid,
  input logic       shf_dst_pass
);

  import exu_pkg::*;
  import exu_tb_pkg::*;

  // Edges from the op_ register load (T, bank read at T+1) to the slice's shf_dst register load
  localparam int PASS0_EDGES = 6;
  localparam int PASS1_EDGES = 7;

  // The bank write follows one edge later and must come within 8 cycles of the bank read
  localparam int BOUND_EDGES = 8;

  initial
    shuffle_checker_bound = 1'b1;

  longint unsigned edge_count = 0;
  longint unsigned started [$];
  longint unsigned elapsed;
  bit              pass0_seen = 1'b0;
  bit              reset_seen = 1'b0;

  // Nothing is judged before the slice has seen its reset
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    if (rst_n !== 1'b1 || !reset_seen) begin
      started.delete();
      pass0_seen = 1'b0;
    end else begin

      // Destination rows
      if (shf_dst_valid === 1'b1) begin
        if (started.size() == 0) begin
          fail("shuffle destination row with no shuffle command");
          $error("shuffle destination row with no shuffle command");
        end else begin
          elapsed = edge_count - started[0];
          if (shf_dst_pass === 1'b0) begin
            assert (!pass0_seen && elapsed == PASS0_EDGES)
            else begin
              fail($sformatf("shuffle pass 0 row %0d edges after its command, expected %0d", elapsed,
                             PASS0_EDGES));
              $error("shuffle pass 0 row off schedule");
            end
            pass0_seen = 1'b1;
          end else begin
            assert (elapsed <= BOUND_EDGES)
            else begin
              fail($sformatf("shuffle written %0d cycles after its bank read, bound %0d", elapsed,
                             BOUND_EDGES));
              $error("shuffle latency bound exceeded");
            end
            assert (pass0_seen && elapsed == PASS1_EDGES)
            else begin
              fail($sformatf("shuffle pass 1 row %0d edges after its command, expected %0d", elapsed,
                             PASS1_EDGES));
              $error("shuffle pass 1 row off schedule");
            end
            void'(started.pop_front());
            pass0_seen = 1'b0;
            shuffle_rows_checked++;
          end
        end
      end

      // A shuffle whose last row is overdue
      if (started.size() != 0 && edge_count - started[0] > BOUND_EDGES) begin
        assert (0)
        else begin
          fail("shuffle destination row missing");
          $error("shuffle destination row missing");
        end
        void'(started.pop_front());
        pass0_seen = 1'b0;
      end

      // Pass 0 command of a shuffle. An IDX shuffle whose b shares a's bank group reads b in two
      // commands of its own ahead of a; the bound holds only for shuffles without bank conflicts, so
      // those index reads start no clock, and the shuffle is timed from its read of a like any other.
      if (op_valid === 1'b1 && op_opcode === OP_SHFL && op_pass === PASS_LOW) begin
        if (op_read[0] === 1'b1)
          started.push_back(edge_count);
        else
          shuffle_index_reads_ahead++;
      end
    end
  end

endmodule
