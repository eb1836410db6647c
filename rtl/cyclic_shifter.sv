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

  logic [7:0]          coarse_select;
  logic [64*WIDTH-1:0] coarse;
  logic [64*WIDTH-1:0] coarse_q;
  logic [7:0]          fine_select;
  logic [64*WIDTH-1:0] fine;
  logic [64*WIDTH-1:0] rotated_q;

  // COARSE STAGE, STEPS OF EIGHT LANES
  always_comb begin
    for (int step = 0; step < 8; step++) begin
      coarse_select[step] = amount[5:3] == 3'(step);
    end
    for (int lane = 0; lane < 64; lane++) begin
      coarse[lane*WIDTH +: WIDTH] = '0;
      for (int step = 0; step < 8; step++) begin
        coarse[lane*WIDTH +: WIDTH] |= {WIDTH{coarse_select[step]}} & word_in[((lane + 8*step) % 64)*WIDTH +: WIDTH];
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
      fine[lane*WIDTH +: WIDTH] = '0;
      for (int step = 0; step < 8; step++) begin
        fine[lane*WIDTH +: WIDTH] |= {WIDTH{fine_select[step]}} & coarse_q[((lane + step) % 64)*WIDTH +: WIDTH];
      end
    end
  end

  assign rotated = fine;

  always_ff @(posedge clk) begin
    rotated_q <= fine;
  end

  // Column passes use neither stage
  assign word_out = bypass ? word_in : rotated_q;

endmodule
