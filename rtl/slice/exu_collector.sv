// Operand collectors of the slice.
// Every command selects one row per source from the four bank outputs, and the rows that
// the command reads are captured into the collector it names. Two collectors alternate
// pass by pass, so one fills while the lanes take their operands from the other, and
// each lane picks its collector itself. The selected rows also leave for the shuffle
// and operand ports without waiting here.
module exu_collector (
  input  logic              clk,
  input  logic [3:0][127:0] bank_rows,
  input  logic [1:0]        bank_a,
  input  logic [1:0]        bank_b,
  input  logic [1:0]        bank_c,
  input  logic              capture_valid,
  input  logic [2:0]        capture,
  input  logic              capture_collector,
  output logic [127:0]      row_a,
  output logic [127:0]      row_b,
  output logic [1:0][127:0] collected_a,
  output logic [1:0][127:0] collected_b,
  output logic [1:0][127:0] collected_c
);

  logic [127:0] row_c;

  // Bank select
  assign row_a = bank_rows[bank_a];
  assign row_b = bank_rows[bank_b];
  assign row_c = bank_rows[bank_c];

  // Collector registers
  for (genvar index = 0; index < 2; index++) begin : g_collector
    logic load;

    assign load = capture_valid & (capture_collector == 1'(index));

    always_ff @(posedge clk) begin
      if (load && capture[0])
        collected_a[index] <= row_a;
      if (load && capture[1])
        collected_b[index] <= row_b;
      if (load && capture[2])
        collected_c[index] <= row_c;
    end
  end

endmodule
