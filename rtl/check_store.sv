// Check-store planes: addresses, enables and the bit layout of the column check state.
module check_store (
  input  logic         clk,
  input  logic         reset_n,

  // REQUESTS, ONE CYCLE BEFORE THE RAM ACCESS
  input  logic         read_request,
  input  logic [2:0]   read_planes,
  input  logic [6:0]   read_address,
  input  logic         prefetch_request,
  input  logic [4:0]   prefetch_check,
  input  logic         write_request,
  input  logic [2:0]   write_planes,
  input  logic [6:0]   write_address,
  input  logic         state_request,
  input  logic [4:0]   state_check,

  // LANES
  output logic [1:0]   old_offset,
  output logic [17:0]  write_select,
  output logic [191:0] lane_read,
  input  logic [191:0] lane_write,

  // PLANES
  output logic [2:0]   plane_read_enable,
  output logic [6:0]   plane_read_address,
  input  logic [191:0] plane_read_data,
  output logic [2:0]   plane_write_enable,
  output logic [6:0]   plane_write_address,
  output logic [191:0] plane_write_data
);

  // A column group keeps the 16-bit state of check c at bits 16c to 16c + 15 of a 384-bit lane
  // space, bit x in plane x % 3 at address x / 3. A check then covers six consecutive addresses,
  // starting in plane c % 3, five of them in each plane and a sixth in plane c % 3. Plane p takes
  // state bits 5p to 5p + 4 in its five addresses and bit 15 in its sixth, so a lane chooses
  // among six bits a plane whatever the check.
  function automatic logic [6:0] state_base(input logic [4:0] check);
    return 7'((16 * int'(check)) / 3);
  endfunction

  function automatic logic [1:0] state_offset(input logic [4:0] check);
    return 2'((16 * int'(check)) % 3);
  endfunction

  // One-hot bit choice of each plane in write cycle `cycle`, six bits a plane
  function automatic logic [17:0] state_select(input logic [2:0] cycle, input logic [1:0] offset);
    logic [17:0] select;
    int          slot;
    select = '0;
    for (int plane = 0; plane < 3; plane++) begin
      slot = int'(cycle) - ((plane < int'(offset)) ? 1 : 0);
      if (slot >= 0 && slot < 5) begin
        select[6*plane + slot] = 1'b1;
      end
      if (slot == 5 && plane == int'(offset)) begin
        select[6*plane + 5] = 1'b1;
      end
    end
    return select;
  endfunction

  function automatic logic [2:0] state_planes(input logic [17:0] select);
    return {|select[17:12], |select[11:6], |select[5:0]};
  endfunction

  logic       prefetch_active;
  logic [2:0] prefetch_count;
  logic [6:0] prefetch_base;
  logic       state_active;
  logic [2:0] state_count;
  logic [6:0] state_base_q;
  logic [1:0] state_offset_q;

  // READ SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_active   <= 1'b0;
      plane_read_enable <= 3'b000;
    end else begin
      if (prefetch_request) begin
        prefetch_active   <= 1'b1;
        plane_read_enable <= 3'b111;
      end else if (prefetch_active) begin
        prefetch_active   <= prefetch_count != 3'd5;
        plane_read_enable <= 3'b111;
      end else if (read_request) begin
        plane_read_enable <= read_planes;
      end else begin
        plane_read_enable <= 3'b000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_request) begin
      prefetch_count     <= 3'd1;
      prefetch_base      <= state_base(prefetch_check);
      old_offset         <= state_offset(prefetch_check);
      plane_read_address <= state_base(prefetch_check);
    end else if (prefetch_active) begin
      prefetch_count     <= prefetch_count + 3'd1;
      plane_read_address <= prefetch_base + 7'(prefetch_count);
    end else begin
      plane_read_address <= read_address;
    end
  end

  // WRITE SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_active       <= 1'b0;
      plane_write_enable <= 3'b000;
    end else begin
      if (state_request) begin
        state_active       <= 1'b1;
        plane_write_enable <= state_planes(state_select(3'd0, state_offset(state_check)));
      end else if (state_active) begin
        state_active       <= state_count != 3'd5;
        plane_write_enable <= state_planes(state_select(state_count, state_offset_q));
      end else if (write_request) begin
        plane_write_enable <= write_planes;
      end else begin
        plane_write_enable <= 3'b000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_request) begin
      state_count         <= 3'd1;
      state_base_q        <= state_base(state_check);
      state_offset_q      <= state_offset(state_check);
      plane_write_address <= state_base(state_check);
      write_select        <= state_select(3'd0, state_offset(state_check));
    end else if (state_active) begin
      state_count         <= state_count + 3'd1;
      plane_write_address <= state_base_q + 7'(state_count);
      write_select        <= state_select(state_count, state_offset_q);
    end else begin
      plane_write_address <= write_address;
    end
  end

  // LANE BIT MAPPING
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      for (int plane = 0; plane < 3; plane++) begin
        lane_read[3*lane + plane]         = plane_read_data[64*plane + lane];
        plane_write_data[64*plane + lane] = lane_write[3*lane + plane];
      end
    end
  end

endmodule
