// Four-phase request and acknowledge crossing for a word of held data.
module handshake_crossing #(
  parameter int WIDTH  = 8,
  parameter int SETTLE = 12
) (
  input  logic             send_clk,
  input  logic             send_rst_n,
  input  logic             send_request,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_taken,
  output logic             send_busy,

  input  logic             receive_clk,
  input  logic             receive_rst_n,
  output logic             receive_valid,
  output logic [WIDTH-1:0] receive_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held_data;

  // SETTLING AFTER RESET
  // A reset pulse can cut a request or an acknowledge shorter than a period of
  // the other clock. After its own reset each side waits SETTLE cycles, and the
  // sender then also waits for a synchronized acknowledge of 0 (its
  // synchronizer resets to 1), so held data never changes under a capture and
  // a stale request is never taken as a new one.
  logic [3:0] send_settle_count;
  logic       send_settled;
  logic [3:0] receive_settle_count;
  logic       receive_settled;

  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      send_settle_count <= 4'(SETTLE);
    end else if (!send_settled) begin
      send_settle_count <= send_settle_count - 4'd1;
    end
  end

  assign send_settled = send_settle_count == 4'd0;

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      receive_settle_count <= 4'(SETTLE);
    end else if (!receive_settled) begin
      receive_settle_count <= receive_settle_count - 4'd1;
    end
  end

  assign receive_settled = receive_settle_count == 4'd0;

  // SEND SIDE
  assign send_taken = send_settled & send_request & !request & !acknowledge_sync;
  assign send_busy = request | acknowledge_sync;

  // Held data is not reset, so a reset on the send side cannot tear a transfer
  always_ff @(posedge send_clk) begin
    if (send_taken) begin
      held_data <= send_data;
    end
  end

  always_ff @(posedge send_clk) begin
    if (!send_rst_n) begin
      request <= 1'b0;
    end else if (send_taken) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (send_clk),
    .rst_n (send_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // RECEIVE SIDE
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (receive_clk),
    .rst_n (receive_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  logic capture;

  assign capture = receive_settled & request_sync & !acknowledge;

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= receive_settled & request_sync;
    end
  end

  // Qualified by the synchronized request, so no reset
  always_ff @(posedge receive_clk) begin
    if (capture) begin
      receive_data <= held_data;
    end
  end

  always_ff @(posedge receive_clk) begin
    if (!receive_rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= capture;
    end
  end

endmodule
