// Reset synchronizer: asserts asynchronously and releases on the second clock edge.
module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // The only flops of the design with an asynchronous reset
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage;

endmodule
