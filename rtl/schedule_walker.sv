// Walks the edge order of a pass, one edge a cycle with the idle gaps of the schedule.
module schedule_walker
  import ldpc_code_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic       column,
  output logic       valid,
  output logic [3:0] number,
  output logic [5:0] step,
  output logic [5:0] edge_index
);

  typedef logic [8:0] gap_table_t [48];

  // Idle cycles after each column slot, the last one up to the next group's first slot
  function automatic gap_table_t column_gaps();
    gap_table_t gaps;
    int         start_next;
    for (int slot = 0; slot < 48; slot++) begin
      if (slot == 47) begin
        start_next = COLUMN_GROUP_SPACING + int'(COLUMN_SLOT_START[0]);
      end else begin
        start_next = int'(COLUMN_SLOT_START[slot + 1]);
      end
      gaps[slot] = 9'(start_next - int'(COLUMN_SLOT_START[slot]) - 8);
    end
    return gaps;
  endfunction

  localparam gap_table_t COLUMN_GAP = column_gaps();

  // Row layers are ROW_LOOP cycles apart, codewords follow each other directly
  function automatic logic [8:0] gap_after(input logic column_pass, input logic [5:0] current);
    if (column_pass) begin
      return COLUMN_GAP[current];
    end
    return (current == 6'd5) ? 9'd0 : 9'(ROW_LOOP);
  endfunction

  logic       active;
  logic [8:0] gap;
  logic [8:0] gap_next;
  logic       last_edge;
  logic       last_step;
  logic       last_number;

  assign last_edge   = edge_index == (column ? 6'd7 : 6'd47);
  assign last_step   = step == (column ? 6'd47 : 6'd5);
  assign last_number = number == (column ? 4'd11 : 4'd15);
  assign gap_next    = gap_after(column, step);

  // WALK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      valid  <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      valid      <= 1'b1;
      number     <= 4'd0;
      step       <= 6'd0;
      edge_index <= 6'd0;
    end else if (active && valid) begin
      if (!last_edge) begin
        edge_index <= edge_index + 6'd1;
      end else if (last_step && last_number) begin
        active <= 1'b0;
        valid  <= 1'b0;
      end else begin
        edge_index <= 6'd0;
        if (last_step) begin
          step   <= 6'd0;
          number <= number + 4'd1;
        end else begin
          step <= step + 6'd1;
        end
        if (gap_next != 9'd0) begin
          valid <= 1'b0;
          gap   <= gap_next - 9'd1;
        end
      end
    end else if (active) begin
      if (gap == 9'd0) begin
        valid <= 1'b1;
      end else begin
        gap <= gap - 9'd1;
      end
    end
  end

endmodule
