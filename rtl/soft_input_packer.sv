// Soft-input port: takes a block's beats and writes one channel word per beat.
module soft_input_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         soft_in_valid,
  input  logic [255:0] soft_in_data,
  output logic         ready,

  input  logic         input_enable,
  input  logic         decode_finished,
  output logic         load_active,
  output logic         block_pending,
  output logic         load_complete,

  output logic         write_valid,
  output logic [5:0]   write_select,
  output logic [7:0]   write_address,
  output logic [255:0] write_data
);

  // Beat n holds pair q = n % 24 of row r = n / 24, split as q = 6 x pair_high + pair_low.
  // The word goes to channel macro (r + q) % 6 at address 4r + pair_high.
  logic [5:0] row;
  logic [1:0] pair_high;
  logic [2:0] pair_low;
  logic [5:0] macro_select;   // one-hot (r + q) % 6
  logic       accept;
  logic       row_end;
  logic       block_end;
  logic       block_pending_next;

  assign accept = soft_in_valid & ready;
  assign row_end = pair_high == 2'd3 && pair_low == 3'd5;
  assign block_end = row_end && row == 6'd63;

  // BEAT POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 6'd0;
      pair_high <= 2'd0;
      pair_low <= 3'd0;
    end else if (accept) begin
      if (pair_low == 3'd5) begin
        pair_low <= 3'd0;
        pair_high <= pair_high + 2'd1;
      end else begin
        pair_low <= pair_low + 3'd1;
      end
      if (row_end) begin
        row <= row + 6'd1;
      end
    end
  end

  // The macro index steps by one along a row and by two into the next row,
  // since 24 pairs leave a residue of 23. Row 64 wraps to row 0, so a block
  // starts again at macro 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_select <= 6'b000001;
    end else if (accept) begin
      if (block_end) begin
        macro_select <= 6'b000001;
      end else if (row_end) begin
        macro_select <= {macro_select[3:0], macro_select[5:4]};
      end else begin
        macro_select <= {macro_select[4:0], macro_select[5]};
      end
    end
  end

  // LOAD ACTIVE
  // A register equal to (row, pair_high, pair_low) != 0 in every cycle: the position is zero after a reset and
  // after the last beat of a block, and not zero after any other beat. The round sequencer in the crossbar band
  // then reads one register across the partition row, not a decode of the eleven position bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
    end else if (accept) begin
      load_active <= !block_end;
    end
  end

  // PORT READY
  // Closed from the last beat of a block until its last column pass has ended
  assign block_pending_next = (block_pending & !decode_finished) | (accept & block_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_pending <= 1'b0;
      ready <= 1'b0;
    end else begin
      block_pending <= block_pending_next;
      ready <= input_enable & !block_pending_next;
    end
  end

  // CHANNEL WRITE
  logic data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= soft_in_data;
  end

  always_ff @(posedge clk) begin
    write_select <= macro_select;
    write_address <= {row, pair_high};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      load_complete <= 1'b0;
    end else begin
      write_valid <= accept;
      load_complete <= accept & block_end;
    end
  end

endmodule
