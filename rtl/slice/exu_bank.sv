// Register bank: one 128-bit row of four threads across two register-file macros
module exu_bank (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [127:0] write_data,
  input  logic [3:0]   write_threads
);

  logic [63:0] low_mask;
  logic [63:0] high_mask;
  logic        low_enable;
  logic        high_enable;

  // Thread masks
  assign low_mask    = {{32{write_threads[1]}}, {32{write_threads[0]}}};
  assign high_mask   = {{32{write_threads[3]}}, {32{write_threads[2]}}};
  assign low_enable  = write_enable & (write_threads[0] | write_threads[1]);
  assign high_enable = write_enable & (write_threads[2] | write_threads[3]);

  // Row positions 0 and 1
  exu_sram_128x64 u_sram0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[63:0]),
    .write_enable (low_enable),
    .write_row    (write_row),
    .write_data   (write_data[63:0]),
    .write_mask   (low_mask)
  );

  // Row positions 2 and 3
  exu_sram_128x64 u_sram1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[127:64]),
    .write_enable (high_enable),
    .write_row    (write_row),
    .write_data   (write_data[127:64]),
    .write_mask   (high_mask)
  );

endmodule
