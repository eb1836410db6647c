// The soft-input packer's load_active register equals the decode of its beat position in every cycle.
// The round sequencer reads it as "a block is loading" (Sangro-LDPC specification, Soft input and hard output). The
// proof's invariant adds that the low pair count stays below six, without which a position of (0, 0, 7) would step
// to zero before the block's end.
module load_active_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         soft_in_valid,
  input logic [255:0] soft_in_data,
  input logic         input_enable,
  input logic         decode_finished
);

  logic         ready;
  logic         load_active;
  logic         block_pending;
  logic         load_complete;
  logic         write_valid;
  logic [5:0]   write_select;
  logic [7:0]   write_address;
  logic [255:0] write_data;

  soft_input_packer dut (
    .clk, .rst_n, .test_enable (1'b0), .soft_in_valid, .soft_in_data, .ready, .input_enable, .decode_finished,
    .load_active, .block_pending, .load_complete, .write_valid, .write_select, .write_address, .write_data
  );

  always_comb begin
    assert (dut.pair_low <= 3'd5
            && load_active == (dut.row != 6'd0 || dut.pair_high != 2'd0 || dut.pair_low != 3'd0));
  end

endmodule

// The ICG cell has no model that Yosys reads. The proof does not look at the gated register, so the gate passes
// the clock.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
