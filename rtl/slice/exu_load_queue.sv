// Load-return queue of one bank, four entries in arrival order
module exu_load_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         arrival,
  input  logic         push,
  input  logic [4:0]   push_register,
  input  logic [2:0]   push_warp,
  input  logic         push_pass,
  input  logic [3:0]   push_threads,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [4:0]   head_register,
  output logic [2:0]   head_warp,
  output logic         head_pass,
  output logic [3:0]   head_threads,
  output logic [127:0] head_data
);

  localparam int DEPTH = 4;

  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic                    room;
  logic [DEPTH-1:0][4:0]   entry_register;
  logic [DEPTH-1:0][2:0]   entry_warp;
  logic [DEPTH-1:0]        entry_pass;
  logic [DEPTH-1:0][3:0]   entry_threads;
  logic [DEPTH-1:0][127:0] entry_data;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Entries
  // Every arriving beat is written into the free entry of each queue with room, so the
  // wide load enables need not wait for the bank decode. Only the queue of the beat's
  // bank moves its write pointer past the entry and so keeps it.
  assign room = count != 3'd4;

  always_ff @(posedge clk) begin
    if (arrival && room) begin
      entry_register[write_pointer] <= push_register;
      entry_warp[write_pointer]     <= push_warp;
      entry_pass[write_pointer]     <= push_pass;
      entry_threads[write_pointer]  <= push_threads;
      entry_data[write_pointer]     <= push_data;
    end
  end

  // Head
  assign head_valid    = count != 3'd0;
  assign head_register = entry_register[read_pointer];
  assign head_warp     = entry_warp[read_pointer];
  assign head_pass     = entry_pass[read_pointer];
  assign head_threads  = entry_threads[read_pointer];
  assign head_data     = entry_data[read_pointer];

endmodule
