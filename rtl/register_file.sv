// Software registers, block status and configuration source in the fabric domain.
module register_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [2:0]  access_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        status_valid,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_passed,
  input  logic        status_aborted,
  input  logic        status_closed,

  output logic        config_request,
  output logic [2:0]  config_rounds,
  output logic [15:0] config_llr_table,
  input  logic        config_taken,
  input  logic        config_busy,

  output logic        halted,
  output logic        irq
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C44_5043;

  localparam logic [2:0] ADDRESS_ID          = 3'd0;
  localparam logic [2:0] ADDRESS_CONFIG      = 3'd1;
  localparam logic [2:0] ADDRESS_LLR_TABLE   = 3'd2;
  localparam logic [2:0] ADDRESS_STATUS      = 3'd3;
  localparam logic [2:0] ADDRESS_IRQ_STATUS  = 3'd4;
  localparam logic [2:0] ADDRESS_IRQ_ENABLE  = 3'd5;
  localparam logic [2:0] ADDRESS_BLOCK_COUNT = 3'd6;
  localparam logic [2:0] ADDRESS_FAIL_COUNT  = 3'd7;

  logic [2:0]  rounds;
  logic [15:0] llr_table;
  logic        busy;
  logic        passed;
  logic        aborted;
  logic        config_pending;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] block_count;
  logic [15:0] fail_count;

  logic        done_event;
  logic        abort_event;
  logic        config_write;
  logic [1:0]  irq_clear;
  logic        rounds_legal;
  logic        restart;

  assign done_event = status_valid & status_done;
  assign abort_event = status_valid & status_aborted;
  assign config_write = write_valid & (access_address == ADDRESS_CONFIG || access_address == ADDRESS_LLR_TABLE);
  assign irq_clear = (write_valid && access_address == ADDRESS_IRQ_STATUS) ? write_data[1:0] : 2'b00;
  assign rounds_legal = write_data[2:0] >= 3'd1 && write_data[2:0] <= 3'd4;
  // A restart is taken only while no ABORT waits in IRQ_STATUS, so that a write issued before an abort could be
  // seen does not answer it
  assign restart = write_valid && access_address == ADDRESS_STATUS && write_data[4] && !irq_status[1];

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds <= 3'd4;
    end else if (write_valid && access_address == ADDRESS_CONFIG && rounds_legal) begin
      rounds <= write_data[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_table <= 16'h97E2;
    end else if (write_valid && access_address == ADDRESS_LLR_TABLE) begin
      llr_table <= write_data[15:0];
    end
  end

  // Pending from reset so that the core gets the reset configuration, and
  // again after a core reset so that it gets the current one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b1;
    end else begin
      config_pending <= (config_pending & !config_taken) | config_write | abort_event;
    end
  end

  assign config_request = config_pending;
  assign config_rounds = rounds;
  assign config_llr_table = llr_table;

  // STATUS FROM THE CORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (status_valid) begin
      busy <= status_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= 1'b0;
    end else if (done_event) begin
      passed <= status_passed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (abort_event) begin
      aborted <= 1'b1;
    end else if (done_event) begin
      aborted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= 16'd0;
    end else if (done_event) begin
      block_count <= block_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_count <= 16'd0;
    end else if (done_event && !status_passed) begin
      fail_count <= fail_count + 16'd1;
    end
  end

  // RESTART AFTER A CORE RESET
  // Set by every abort, which arrives before the core reads this flag, and
  // held through a fabric reset until the core reports that it is running.
  // An abort in the same cycle as a restart wins, and a restart while ABORT
  // is pending is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b1;
    end else if (abort_event) begin
      halted <= 1'b1;
    end else if (restart || (status_valid && !status_closed)) begin
      halted <= 1'b0;
    end
  end

  // INTERRUPTS
  // An event in the same cycle as a clear of its bit wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {abort_event, done_event};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 2'b00;
    end else if (write_valid && access_address == ADDRESS_IRQ_ENABLE) begin
      irq_enable <= write_data[1:0];
    end
  end

  assign irq = |(irq_status & irq_enable);

  // READ DATA
  always_comb begin
    case (access_address)
      ADDRESS_ID:          read_data = IDENTIFICATION;
      ADDRESS_CONFIG:      read_data = {29'd0, rounds};
      ADDRESS_LLR_TABLE:   read_data = {16'd0, llr_table};
      ADDRESS_STATUS:      read_data = {27'd0, halted, config_pending | config_busy, aborted, passed, busy};
      ADDRESS_IRQ_STATUS:  read_data = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE:  read_data = {30'd0, irq_enable};
      ADDRESS_BLOCK_COUNT: read_data = {16'd0, block_count};
      default:             read_data = {16'd0, fail_count};
    endcase
  end

endmodule
