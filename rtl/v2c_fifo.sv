// V2C FIFO: each Q is read back a fixed number of cycles after its write.
module v2c_fifo
  import ldpc_code_pkg::*;
(
  input  logic         clk,
  input  logic         column,
  input  logic         write_enable,
  input  logic [383:0] write_word,
  input  logic         read_enable,
  output logic [383:0] read_word,

  // CHECK RAM 0 TO 5
  output logic         ram_write_enable,
  output logic [6:0]   ram_write_address,
  output logic [383:0] ram_write_data,
  output logic         ram_read_enable,
  output logic [6:0]   ram_read_address,
  input  logic [383:0] ram_read_data
);

  // Q of read slot r is written at r + 5 and read at w - 5 in a row pass, written at r + 3 and
  // read at w - 3 in a column pass, with w = r + 47 + ROW_LOOP or r + 7 + COLUMN_LOOP.
  localparam logic [6:0] ROW_DELAY    = 7'(47 + ROW_LOOP - 10);
  localparam logic [6:0] COLUMN_DELAY = 7'(7 + COLUMN_LOOP - 6);

  logic [6:0] pointer;

  // The pointer advances on every datapath clock, so a word written at pointer n is read
  // exactly DELAY cycles later at the same address.
  always_ff @(posedge clk) begin
    pointer <= pointer + 7'd1;
  end

  always_ff @(posedge clk) begin
    read_word <= ram_read_data;
  end

  assign ram_write_enable  = write_enable;
  assign ram_write_address = pointer;
  assign ram_write_data    = write_word;
  assign ram_read_enable   = read_enable;
  assign ram_read_address  = pointer - (column ? COLUMN_DELAY : ROW_DELAY);

endmodule
