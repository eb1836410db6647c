// Two-stage 64-lane rotator: output lane l takes input lane (l + amount) % 64.
module cyclic_shifter #(
  parameter int WIDTH = 6
) (
  input  logic                clk,
  input  logic                bypass,
  input  logic [5:0]          amount,
  input  logic [64*WIDTH-1:0] word_in,
  output logic [64*WIDTH-1:0] rotated,
  output logic [64*WIDTH-1:0] word_out
);

  logic [64*WIDTH-1:0] coarse [4];
  logic [64*WIDTH-1:0] coarse_q;
  logic [2:0]          fine_q;
  logic [64*WIDTH-1:0] fine [4];
  logic [64*WIDTH-1:0] rotated_q;

  // COARSE STAGE, ROTATE BY 32, 16 AND 8 LANES
  assign coarse[0] = word_in;

  for (genvar level = 0; level < 3; level++) begin : g_coarse
    localparam int STEP = 32 >> level;
    assign coarse[level+1] = amount[5-level] ? {coarse[level][STEP*WIDTH-1:0], coarse[level][64*WIDTH-1:STEP*WIDTH]}
                                             : coarse[level];
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse[3];
    fine_q   <= amount[2:0];
  end

  // FINE STAGE, ROTATE BY 4, 2 AND 1 LANES
  assign fine[0] = coarse_q;

  for (genvar level = 0; level < 3; level++) begin : g_fine
    localparam int STEP = 4 >> level;
    assign fine[level+1] = fine_q[2-level] ? {fine[level][STEP*WIDTH-1:0], fine[level][64*WIDTH-1:STEP*WIDTH]}
                                           : fine[level];
  end

  // Column passes use neither stage
  assign rotated = bypass ? word_in : fine[3];

  always_ff @(posedge clk) begin
    rotated_q <= rotated;
  end

  assign word_out = bypass ? word_in : rotated_q;

endmodule
