// Result word: row extrinsics from the three final messages, column extrinsics or hard decisions.
module result_pack (
  input  logic         operand_clk,
  input  logic         capture_clk,
  input  logic         column,
  input  logic         last_pass,
  input  logic         operand_message,
  input  logic [255:0] message_0,
  input  logic [255:0] message_1,
  input  logic [319:0] prior_word,
  input  logic [383:0] rotated_word,
  input  logic [383:0] update_word,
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
  always_ff @(posedge operand_clk) begin
    for (int position = 0; position < 64; position++) begin
      logic [4:0] message_sum;
      message_sum = signed_message(message_0[4*position +: 4]) + signed_message(message_1[4*position +: 4]);
      if (operand_message) begin
        operand[5*position +: 5] <= message_sum;
      end else begin
        operand[5*position +: 5] <= ~prior_word[5*position +: 5];
      end
    end
  end

  // EXTRINSIC
  // The last row layer's R2 arrives in bit order from the inverse shifter, a column pass's final
  // posterior straight from the lanes, so one sum serves both: R0 + R1 + R2, or P + ~prior + 1.
  always_comb begin
    for (int position = 0; position < 64; position++) begin
      logic [6:0] held;
      logic [5:0] word;
      held = {{2{operand[5*position + 4]}}, operand[5*position +: 5]};
      word = column ? update_word[6*position +: 6] : rotated_word[6*position +: 6];
      extrinsic[4*position +: 4] = saturate(held + {word[5], word} + {6'd0, column});
      hard[position]             = update_word[6*position + 5];
    end
  end

  // RESULT REGISTER
  always_ff @(posedge capture_clk) begin
    result_data <= last_pass ? {192'd0, hard} : extrinsic;
  end

endmodule
