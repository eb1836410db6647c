// One lane of the check-node datapath: v2c value, min-find, message update and check state.
module ldpc_lane (
  input  logic        clk,
  input  logic        check_clk,
  input  logic        column,

  // READ SIDE
  input  logic [5:0]  posterior,
  input  logic        plane_shift,
  input  logic [2:0]  plane_read,
  input  logic        old_enable,
  input  logic [5:0]  old_edge,
  input  logic [1:0]  old_layer,
  input  logic        old_load,
  input  logic [1:0]  old_offset,
  input  logic        min_enable,
  input  logic        min_first,
  input  logic        min_last,
  input  logic [5:0]  min_edge,
  input  logic [1:0]  min_layer,
  input  logic [47:0] write_select,
  output logic [5:0]  q,
  output logic [2:0]  plane_write,

  // WRITE SIDE
  input  logic [5:0]  fifo_q,
  input  logic [5:0]  update_edge,
  input  logic [1:0]  update_layer,
  input  logic        update_message,
  output logic [5:0]  update,
  output logic [3:0]  message_0,
  output logic [3:0]  message_1,

  // COLUMN-CHECK FLAG
  input  logic        flag_clear,
  input  logic        flag_enable,
  input  logic        flag_first,
  input  logic        flag_last,
  output logic        flag_ok
);

  typedef struct packed {
    logic       parity;
    logic [5:0] index;
    logic [2:0] min2;
    logic [2:0] min1;
  } check_state_t;

  localparam check_state_t EMPTY = '{parity: 1'b0, index: 6'd0, min2: 3'd7, min1: 3'd7};

  // 3/4 with ties rounded up
  function automatic logic [2:0] scale(input logic [2:0] minimum);
    return 3'((5'(3 * minimum) + 5'd2) >> 2);
  endfunction

  function automatic logic [2:0] magnitude(input logic [5:0] value);
    logic [5:0] absolute;
    absolute = value[5] ? -value : value;
    return (absolute > 6'd7) ? 3'd7 : absolute[2:0];
  endfunction

  // Scaled pair (low <= high <= 5) in 5 bits as {x, y}: pairs with low <= 2 are {low, high}, the
  // others are {high - 3, low - 3} or {high - 3, 6} when both are equal.
  function automatic logic [4:0] encode_pair(input logic [2:0] low, input logic [2:0] high);
    if (low <= 3'd2) begin
      return {low[1:0], high};
    end
    if (low == high) begin
      return {2'(high - 3'd3), 3'd6};
    end
    return {2'(high - 3'd3), low - 3'd3};
  endfunction

  function automatic logic [5:0] decode_pair(input logic [4:0] code);
    logic [2:0] x;
    logic [2:0] y;
    x = {1'b0, code[4:3]};
    y = code[2:0];
    if (y == 3'd6) begin
      return {x + 3'd3, x + 3'd3};
    end
    if (y < x) begin
      return {y + 3'd3, x + 3'd3};
    end
    return {x, y};
  endfunction

  check_state_t layer_state [3];
  check_state_t running;
  check_state_t found;
  logic [17:0]  plane_data;
  logic [3:0]   old_message;
  logic [3:0]   old_message_next;
  logic [5:0]   q_next;
  logic [5:0]   update_next;
  logic [15:0]  old_extract;
  logic [15:0]  state_word;
  logic [9:0]   read_signs;
  logic         flag_parity;
  logic         flag_parity_next;

  // Column passes reuse the layer-state registers: layer 0 holds the check being written back,
  // layer 1 and the low bits of layer 2 the old state of the current check, and bits 11:4 of
  // layer 2 collect the signs of the check being read. The update stage then always selects layer 0.
  logic [16:0]  old_state;
  logic [7:0]   collected_signs;
  assign old_state       = {layer_state[2][3:0], layer_state[1]};
  assign collected_signs = layer_state[2][11:4];

  // OLD MESSAGE
  always_comb begin
    check_state_t layer;
    logic [5:0] pair;
    logic [2:0] old_magnitude;
    logic       old_sign;
    layer = layer_state[old_layer];
    pair  = decode_pair(old_state[15:11]);
    if (column) begin
      old_magnitude = (old_edge[2:0] == old_state[10:8]) ? pair[2:0] : pair[5:3];
      old_sign      = old_state[16] ^ old_state[5'(old_edge[2:0])];
    end else begin
      old_magnitude = (old_edge == layer.index) ? scale(layer.min2) : scale(layer.min1);
      old_sign      = layer.parity ^ plane_data[5'd15 + 5'(old_layer)];
    end
    old_message_next = old_enable ? {old_sign, old_magnitude} : 4'b0000;
  end

  // V2C VALUE
  always_comb begin
    logic [5:0] operand;
    operand = old_message[3] ? {3'b000, old_message[2:0]} : ~{3'b000, old_message[2:0]};
    q_next  = posterior + operand + {5'b00000, ~old_message[3]};
  end

  // MIN-FIND
  always_comb begin
    check_state_t base;
    logic [2:0]   edge_magnitude;
    base           = min_first ? EMPTY : running;
    edge_magnitude = magnitude(q);
    found          = base;
    found.parity   = base.parity ^ q[5];
    if (edge_magnitude < base.min1) begin
      found.min2  = base.min1;
      found.min1  = edge_magnitude;
      found.index = min_edge;
    end else if (edge_magnitude < base.min2) begin
      found.min2 = edge_magnitude;
    end
  end

  // MESSAGE UPDATE
  always_comb begin
    check_state_t layer;
    logic [2:0] new_magnitude;
    logic       new_sign;
    logic [5:0] operand;
    layer         = layer_state[update_layer];
    new_magnitude = (update_edge == layer.index) ? scale(layer.min2) : scale(layer.min1);
    new_sign      = layer.parity ^ fifo_q[5];
    operand       = new_sign ? ~{3'b000, new_magnitude} : {3'b000, new_magnitude};
    update_next   = (update_message ? 6'd0 : fifo_q) + operand + {5'b00000, new_sign};
  end

  // FINAL MESSAGES OF LAYERS 0 AND 1
  always_comb begin
    check_state_t layer_0;
    check_state_t layer_1;
    layer_0   = layer_state[0];
    layer_1   = layer_state[1];
    message_0 = {layer_0.parity ^ plane_data[15], (update_edge == layer_0.index) ? scale(layer_0.min2) : scale(layer_0.min1)};
    message_1 = {layer_1.parity ^ plane_data[16], (update_edge == layer_1.index) ? scale(layer_1.min2) : scale(layer_1.min1)};
  end

  // CHECK-STORE FIELDS
  assign old_extract = plane_data[5'(old_offset) +: 16];
  assign state_word  = {encode_pair(scale(layer_state[0].min1), scale(layer_state[0].min2)), layer_state[0].index[2:0], collected_signs};

  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      plane_write[plane] = column ? |(state_word & write_select[16*plane +: 16]) : q[5];
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    old_message <= old_message_next;
    q           <= q_next;
    update      <= update_next;
  end

  always_ff @(posedge clk) begin
    if (plane_shift) begin
      plane_data <= {plane_read, plane_data[17:3]};
    end
  end

  // CHECK STATE
  always_ff @(posedge clk) begin
    if (min_enable) begin
      running <= found;
    end
    if (column) begin
      if (min_enable && min_last) begin
        layer_state[0] <= found;
      end
      if (old_load) begin
        {layer_state[2][3:0], layer_state[1]} <= {^old_extract[7:0], old_extract};
      end
      if (min_enable) begin
        layer_state[2][4 + min_edge[2:0]] <= q[5];
      end
    end else if (min_enable && min_last) begin
      layer_state[min_layer] <= found;
    end
  end

  // COLUMN-CHECK FLAG
  assign flag_parity_next = (flag_first ? 1'b0 : flag_parity) ^ read_signs[9];

  always_ff @(posedge check_clk) begin
    read_signs <= {read_signs[8:0], posterior[5]};
    if (flag_clear) begin
      flag_ok     <= 1'b1;
      flag_parity <= 1'b0;
    end else if (flag_enable) begin
      flag_ok     <= flag_ok & (update[5] == read_signs[9]) & ~(flag_last & flag_parity_next);
      flag_parity <= flag_parity_next;
    end
  end

endmodule
