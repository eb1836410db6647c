// Prior port registers, LLR mapping and the posterior read register.
module prior_unpack (
  input  logic         clk,
  input  logic         first_pass,
  input  logic [15:0]  ctl_llr_table,
  input  logic         prior_valid,
  input  logic [127:0] prior_soft,
  input  logic [255:0] prior_extrinsic,
  input  logic         select_prior,
  input  logic [383:0] posterior_read_data,
  output logic         prior_valid_q,
  output logic [319:0] prior_word,
  output logic [383:0] read_word
);

  logic [15:0]  llr_table_q;
  logic [127:0] soft_q;
  logic [255:0] extrinsic_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    llr_table_q   <= ctl_llr_table;
    prior_valid_q <= prior_valid;
    soft_q        <= prior_soft;
    extrinsic_q   <= prior_extrinsic;
  end

  // PRIOR = LLR + INCOMING EXTRINSIC
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      logic [1:0] reading;
      logic [3:0] llr;
      logic [3:0] extrinsic;
      reading   = soft_q[2*position +: 2];
      llr       = llr_table_q[4*reading +: 4];
      extrinsic = first_pass ? 4'd0 : extrinsic_q[4*position +: 4];
      prior_word[5*position +: 5] = {llr[3], llr} + {extrinsic[3], extrinsic};
    end
  end

  // POSTERIOR READ REGISTER
  // The first read of a bit in a codeword takes its prior in place of the RAM word.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 64; position++) begin
      if (select_prior && prior_valid_q) begin
        read_word[6*position +: 6] <= {prior_word[5*position + 4], prior_word[5*position +: 5]};
      end else begin
        read_word[6*position +: 6] <= posterior_read_data[6*position +: 6];
      end
    end
  end

endmodule
