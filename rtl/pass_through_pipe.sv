// Two register stages for the neighbour's write-data bus.
module pass_through_pipe (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  // No reset on either stage, so the bus passes through both of our resets.
  // Stage 1 is placed at the west edge and stage 2 at the east edge.
  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage2_valid;
  logic [511:0] stage2_data;

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data <= in_data;
  end

  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data = stage2_data;

endmodule
