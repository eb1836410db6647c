// Result word: row extrinsics from the three final messages, column extrinsics or hard decisions.
module result_pack (
  input  logic         clk,
  input  logic         column,
  input  logic         last_pass,
  input  logic         operand_message,
  input  logic         operand_prior,
  input  logic         prior_valid_q,
  input  logic [255:0] message_0,
  input  logic [255:0] message_1,
  input  logic [319:0] prior_word,
  input  logic [383:0] update_word,
  input  logic         capture,
  output logic [255:0] result_data
);

  function automatic logic [4:0] signed_message(input logic [3:0] message);
    return message[3] ? 5'd0 - {2'b00, message[2:0]} : {2'b00, message[2:0]};
  endfunction

  function automatic logic [3:0] saturate(input logic [6:0] value);
    if (signed'(value) > 7'sd7) begin
      return 4'd7;
    end
    if (signed'(value) < -7'sd7) begin
      return 4'b1001;
    end
    return value[3:0];
  endfunction

  logic [319:0] operand;
  logic [255:0] extrinsic;
  logic [63:0]  hard;

  // OPERAND
  // A row pass holds R0 + R1 in bit order, a column pass the complement of the re-fetched prior.
  always_ff @(posedge clk) begin
    for (int position = 0; position < 64; position++) begin
      if (operand_message) begin
        operand[5*position +: 5] <= signed_message(message_0[4*position +: 4]) + signed_message(message_1[4*position +: 4]);
      end else if (operand_prior && prior_valid_q) begin
        operand[5*position +: 5] <= ~prior_word[5*position +: 5];
      end
    end
  end

  // EXTRINSIC
  // The update word carries R2 of the last row layer or the final posterior of a column pass, so
  // one sum serves both: R0 + R1 + R2, or P + ~prior + 1.
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      logic [6:0] held;
      logic [6:0] update;
      held   = {{2{operand[5*position + 4]}}, operand[5*position +: 5]};
      update = {update_word[6*position + 5], update_word[6*position +: 6]};
      extrinsic[4*position +: 4] = saturate(held + update + {6'd0, column});
      hard[position]             = update_word[6*position + 5];
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (capture) begin
      result_data <= last_pass ? {192'd0, hard} : extrinsic;
    end
  end

endmodule
