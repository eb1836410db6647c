// Rotates one layer's final check messages into bit order, register between the two stages.
module message_rotator (
  input  logic         clk,
  input  logic [5:0]   amount,
  input  logic [255:0] message_in,
  output logic [255:0] message_out
);

  logic [7:0]   coarse_select;
  logic [255:0] coarse;
  logic [255:0] coarse_q;
  logic [7:0]   fine_select;

  // COARSE STAGE, STEPS OF EIGHT LANES
  always_comb begin
    for (int step = 0; step < 8; step++) begin
      coarse_select[step] = amount[5:3] == 3'(step);
    end
    for (int lane = 0; lane < 64; lane++) begin
      coarse[lane*4 +: 4] = '0;
      for (int step = 0; step < 8; step++) begin
        coarse[lane*4 +: 4] |= {4{coarse_select[step]}} & message_in[((lane + 8*step) % 64)*4 +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    for (int step = 0; step < 8; step++) begin
      fine_select[step] <= amount[2:0] == 3'(step);
    end
  end

  // FINE STAGE
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      message_out[lane*4 +: 4] = '0;
      for (int step = 0; step < 8; step++) begin
        message_out[lane*4 +: 4] |= {4{fine_select[step]}} & coarse_q[((lane + step) % 64)*4 +: 4];
      end
    end
  end

endmodule
