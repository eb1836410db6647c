// Rotates one layer's final check messages into bit order, register between the two stages.
module message_rotator (
  input  logic         clk,
  input  logic [5:0]   amount,
  input  logic [255:0] message_in,
  output logic [255:0] message_out
);

  logic [255:0] coarse [4];
  logic [255:0] coarse_q;
  logic [2:0]   fine_q;
  logic [255:0] fine [4];

  // COARSE STAGE, ROTATE BY 32, 16 AND 8 LANES
  assign coarse[0] = message_in;

  for (genvar level = 0; level < 3; level++) begin : g_coarse
    localparam int STEP = 32 >> level;
    assign coarse[level+1] = amount[5-level] ? {coarse[level][STEP*4-1:0], coarse[level][255:STEP*4]} : coarse[level];
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse[3];
    fine_q   <= amount[2:0];
  end

  // FINE STAGE, ROTATE BY 4, 2 AND 1 LANES
  assign fine[0] = coarse_q;

  for (genvar level = 0; level < 3; level++) begin : g_fine
    localparam int STEP = 4 >> level;
    assign fine[level+1] = fine_q[2-level] ? {fine[level][STEP*4-1:0], fine[level][255:STEP*4]} : fine[level];
  end

  assign message_out = fine[3];

endmodule
