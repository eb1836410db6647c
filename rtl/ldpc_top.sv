// Sangro-LDPC decoder top level: array, crossbar, sequencer, ports and registers.
module ldpc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         soft_in_valid,
  input  logic [255:0] soft_in_data,
  output logic         soft_in_ready,

  output logic         hard_out_valid,
  output logic [255:0] hard_out_data,
  input  logic         hard_out_ready,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         irq,

  input  logic         pass_in_valid,
  input  logic [511:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [511:0] pass_out_data,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;

  reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_synchronizer u_fabric_reset (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .rst_n       (fabric_reset_n)
  );

  // PARTITIONS
  logic               ctl_start;
  logic               ctl_column;
  logic               ctl_first;
  logic               ctl_last;
  logic [15:0]        ctl_llr_table;
  logic [3:0]         status_busy;
  logic [3:0]         status_done;
  logic [3:0]         status_check_ok;
  logic [3:0]         fetch_valid;
  logic [3:0][5:0]    fetch_row;
  logic [3:0][5:0]    fetch_segment;
  logic [3:0]         prior_valid;
  logic [3:0][127:0]  prior_soft;
  logic [3:0][255:0]  prior_extrinsic;
  logic [3:0]         result_valid;
  logic [3:0][5:0]    result_row;
  logic [3:0][5:0]    result_segment;
  logic [3:0][255:0]  result_data;

  ldpc_partition u_partition_0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ctl_start       (ctl_start),
    .ctl_column      (ctl_column),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_index       (2'd0),
    .ctl_llr_table   (ctl_llr_table),
    .status_busy     (status_busy[0]),
    .status_done     (status_done[0]),
    .status_check_ok (status_check_ok[0]),
    .fetch_valid     (fetch_valid[0]),
    .fetch_row       (fetch_row[0]),
    .fetch_segment   (fetch_segment[0]),
    .prior_valid     (prior_valid[0]),
    .prior_soft      (prior_soft[0]),
    .prior_extrinsic (prior_extrinsic[0]),
    .result_valid    (result_valid[0]),
    .result_row      (result_row[0]),
    .result_segment  (result_segment[0]),
    .result_data     (result_data[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  ldpc_partition u_partition_1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ctl_start       (ctl_start),
    .ctl_column      (ctl_column),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_index       (2'd1),
    .ctl_llr_table   (ctl_llr_table),
    .status_busy     (status_busy[1]),
    .status_done     (status_done[1]),
    .status_check_ok (status_check_ok[1]),
    .fetch_valid     (fetch_valid[1]),
    .fetch_row       (fetch_row[1]),
    .fetch_segment   (fetch_segment[1]),
    .prior_valid     (prior_valid[1]),
    .prior_soft      (prior_soft[1]),
    .prior_extrinsic (prior_extrinsic[1]),
    .result_valid    (result_valid[1]),
    .result_row      (result_row[1]),
    .result_segment  (result_segment[1]),
    .result_data     (result_data[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  ldpc_partition u_partition_2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ctl_start       (ctl_start),
    .ctl_column      (ctl_column),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_index       (2'd2),
    .ctl_llr_table   (ctl_llr_table),
    .status_busy     (status_busy[2]),
    .status_done     (status_done[2]),
    .status_check_ok (status_check_ok[2]),
    .fetch_valid     (fetch_valid[2]),
    .fetch_row       (fetch_row[2]),
    .fetch_segment   (fetch_segment[2]),
    .prior_valid     (prior_valid[2]),
    .prior_soft      (prior_soft[2]),
    .prior_extrinsic (prior_extrinsic[2]),
    .result_valid    (result_valid[2]),
    .result_row      (result_row[2]),
    .result_segment  (result_segment[2]),
    .result_data     (result_data[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  ldpc_partition u_partition_3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ctl_start       (ctl_start),
    .ctl_column      (ctl_column),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_index       (2'd3),
    .ctl_llr_table   (ctl_llr_table),
    .status_busy     (status_busy[3]),
    .status_done     (status_done[3]),
    .status_check_ok (status_check_ok[3]),
    .fetch_valid     (fetch_valid[3]),
    .fetch_row       (fetch_row[3]),
    .fetch_segment   (fetch_segment[3]),
    .prior_valid     (prior_valid[3]),
    .prior_soft      (prior_soft[3]),
    .prior_extrinsic (prior_extrinsic[3]),
    .result_valid    (result_valid[3]),
    .result_row      (result_row[3]),
    .result_segment  (result_segment[3]),
    .result_data     (result_data[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Chains 16 to 19 run through the top's own flops and are stitched by the flow
  assign scan_out[19:16] = 4'd0;

  // ARRAY
  logic [5:0]         channel_enable;
  logic [5:0]         channel_write;
  logic [5:0][7:0]    channel_address;
  logic [255:0]       channel_write_data;
  logic [5:0][255:0]  channel_read_data;
  logic [11:0]        extrinsic_enable;
  logic [11:0]        extrinsic_write;
  logic [11:0][7:0]   extrinsic_address;
  logic [3:0][255:0]  extrinsic_write_data;
  logic [11:0][255:0] extrinsic_read_data;

  ram_1port_256x256 u_channel_ram_0 (
    .clk          (core_clk),
    .chip_enable  (channel_enable[0]),
    .write_enable (channel_write[0]),
    .address      (channel_address[0]),
    .write_data   (channel_write_data),
    .read_data    (channel_read_data[0])
  );

  ram_1port_256x256 u_channel_ram_1 (
    .clk          (core_clk),
    .chip_enable  (channel_enable[1]),
    .write_enable (channel_write[1]),
    .address      (channel_address[1]),
    .write_data   (channel_write_data),
    .read_data    (channel_read_data[1])
  );

  ram_1port_256x256 u_channel_ram_2 (
    .clk          (core_clk),
    .chip_enable  (channel_enable[2]),
    .write_enable (channel_write[2]),
    .address      (channel_address[2]),
    .write_data   (channel_write_data),
    .read_data    (channel_read_data[2])
  );

  ram_1port_256x256 u_channel_ram_3 (
    .clk          (core_clk),
    .chip_enable  (channel_enable[3]),
    .write_enable (channel_write[3]),
    .address      (channel_address[3]),
    .write_data   (channel_write_data),
    .read_data    (channel_read_data[3])
  );

  ram_1port_256x256 u_channel_ram_4 (
    .clk          (core_clk),
    .chip_enable  (channel_enable[4]),
    .write_enable (channel_write[4]),
    .address      (channel_address[4]),
    .write_data   (channel_write_data),
    .read_data    (channel_read_data[4])
  );

  ram_1port_256x256 u_channel_ram_5 (
    .clk          (core_clk),
    .chip_enable  (channel_enable[5]),
    .write_enable (channel_write[5]),
    .address      (channel_address[5]),
    .write_data   (channel_write_data),
    .read_data    (channel_read_data[5])
  );

  // Extrinsic macro 3g + b is bank b of group g
  ram_1port_256x256 u_extrinsic_ram_0 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[0]),
    .write_enable (extrinsic_write[0]),
    .address      (extrinsic_address[0]),
    .write_data   (extrinsic_write_data[0]),
    .read_data    (extrinsic_read_data[0])
  );

  ram_1port_256x256 u_extrinsic_ram_1 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[1]),
    .write_enable (extrinsic_write[1]),
    .address      (extrinsic_address[1]),
    .write_data   (extrinsic_write_data[0]),
    .read_data    (extrinsic_read_data[1])
  );

  ram_1port_256x256 u_extrinsic_ram_2 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[2]),
    .write_enable (extrinsic_write[2]),
    .address      (extrinsic_address[2]),
    .write_data   (extrinsic_write_data[0]),
    .read_data    (extrinsic_read_data[2])
  );

  ram_1port_256x256 u_extrinsic_ram_3 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[3]),
    .write_enable (extrinsic_write[3]),
    .address      (extrinsic_address[3]),
    .write_data   (extrinsic_write_data[1]),
    .read_data    (extrinsic_read_data[3])
  );

  ram_1port_256x256 u_extrinsic_ram_4 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[4]),
    .write_enable (extrinsic_write[4]),
    .address      (extrinsic_address[4]),
    .write_data   (extrinsic_write_data[1]),
    .read_data    (extrinsic_read_data[4])
  );

  ram_1port_256x256 u_extrinsic_ram_5 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[5]),
    .write_enable (extrinsic_write[5]),
    .address      (extrinsic_address[5]),
    .write_data   (extrinsic_write_data[1]),
    .read_data    (extrinsic_read_data[5])
  );

  ram_1port_256x256 u_extrinsic_ram_6 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[6]),
    .write_enable (extrinsic_write[6]),
    .address      (extrinsic_address[6]),
    .write_data   (extrinsic_write_data[2]),
    .read_data    (extrinsic_read_data[6])
  );

  ram_1port_256x256 u_extrinsic_ram_7 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[7]),
    .write_enable (extrinsic_write[7]),
    .address      (extrinsic_address[7]),
    .write_data   (extrinsic_write_data[2]),
    .read_data    (extrinsic_read_data[7])
  );

  ram_1port_256x256 u_extrinsic_ram_8 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[8]),
    .write_enable (extrinsic_write[8]),
    .address      (extrinsic_address[8]),
    .write_data   (extrinsic_write_data[2]),
    .read_data    (extrinsic_read_data[8])
  );

  ram_1port_256x256 u_extrinsic_ram_9 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[9]),
    .write_enable (extrinsic_write[9]),
    .address      (extrinsic_address[9]),
    .write_data   (extrinsic_write_data[3]),
    .read_data    (extrinsic_read_data[9])
  );

  ram_1port_256x256 u_extrinsic_ram_10 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[10]),
    .write_enable (extrinsic_write[10]),
    .address      (extrinsic_address[10]),
    .write_data   (extrinsic_write_data[3]),
    .read_data    (extrinsic_read_data[10])
  );

  ram_1port_256x256 u_extrinsic_ram_11 (
    .clk          (core_clk),
    .chip_enable  (extrinsic_enable[11]),
    .write_enable (extrinsic_write[11]),
    .address      (extrinsic_address[11]),
    .write_data   (extrinsic_write_data[3]),
    .read_data    (extrinsic_read_data[11])
  );

  // CROSSBAR
  logic         buffers_empty;
  logic         unload_valid;
  logic [5:0]   unload_row;
  logic [3:0]   unload_beat;
  logic         unload_hold;
  logic         unload_data_valid;
  logic         load_valid;
  logic [5:0]   load_select;
  logic [7:0]   load_address;
  logic [255:0] unload_data;

  bank_crossbar u_bank_crossbar (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .first_pass           (ctl_first),
    .fetch_valid          (fetch_valid),
    .fetch_row            (fetch_row),
    .fetch_segment        (fetch_segment),
    .prior_valid          (prior_valid),
    .prior_soft           (prior_soft),
    .prior_extrinsic      (prior_extrinsic),
    .result_valid         (result_valid),
    .result_row           (result_row),
    .result_segment       (result_segment),
    .result_data          (result_data),
    .buffers_empty        (buffers_empty),
    .unload_valid         (unload_valid),
    .unload_row           (unload_row),
    .unload_beat          (unload_beat),
    .unload_hold          (unload_hold),
    .unload_data_valid    (unload_data_valid),
    .load_valid           (load_valid),
    .load_select          (load_select),
    .load_address         (load_address),
    .channel_enable       (channel_enable),
    .channel_write        (channel_write),
    .channel_address      (channel_address),
    .channel_read_data    (channel_read_data),
    .extrinsic_enable     (extrinsic_enable),
    .extrinsic_write      (extrinsic_write),
    .extrinsic_address    (extrinsic_address),
    .extrinsic_write_data (extrinsic_write_data),
    .extrinsic_read_data  (extrinsic_read_data)
  );

  // Hard decisions sit in bits 63:0 of each unloaded word
  assign unload_data = {prior_extrinsic[3][63:0], prior_extrinsic[2][63:0], prior_extrinsic[1][63:0], prior_extrinsic[0][63:0]};

  // SOFT INPUT
  logic soft_ready;
  logic input_enable;
  logic decode_finished;
  logic load_active;
  logic block_pending;
  logic load_complete;

  soft_input_packer u_soft_input_packer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .soft_in_valid   (soft_in_valid),
    .soft_in_data    (soft_in_data),
    .ready           (soft_ready),
    .input_enable    (input_enable),
    .decode_finished (decode_finished),
    .load_active     (load_active),
    .block_pending   (block_pending),
    .load_complete   (load_complete),
    .write_valid     (load_valid),
    .write_select    (load_select),
    .write_address   (load_address),
    .write_data      (channel_write_data)
  );

  // The raw reset closes the port from the moment it falls, and the synchronized reset keeps it closed through the
  // first edge after it, at which the ready register still holds its old value
  assign soft_in_ready = soft_ready & core_rst_n & core_reset_n;

  // HARD OUTPUT
  logic unload_start;
  logic block_done;
  logic rows_ok;
  logic hard_valid;

  hard_output_packer u_hard_output_packer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .unload_start      (unload_start),
    .block_done        (block_done),
    .rows_ok           (rows_ok),
    .unload_valid      (unload_valid),
    .unload_row        (unload_row),
    .unload_beat       (unload_beat),
    .unload_hold       (unload_hold),
    .unload_data_valid (unload_data_valid),
    .unload_data       (unload_data),
    .hard_out_valid    (hard_valid),
    .hard_out_data     (hard_out_data),
    .hard_out_ready    (hard_out_ready)
  );

  // Gated as soft_in_ready is
  assign hard_out_valid = hard_valid & core_rst_n & core_reset_n;

  // SEQUENCER
  logic        fabric_running;
  logic        fabric_halted;
  logic        halted;
  logic        config_received;
  logic [17:0] core_config;
  logic        status_request;
  logic [4:0]  status_data;
  logic        status_taken;
  logic        status_sending;

  round_sequencer u_round_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .fabric_running   (fabric_running),
    .fabric_halted    (fabric_halted),
    .config_received  (config_received),
    .config_rounds    (core_config[17:16]),
    .config_llr_table (core_config[15:0]),
    .input_enable     (input_enable),
    .load_active      (load_active),
    .block_pending    (block_pending),
    .load_complete    (load_complete),
    .decode_finished  (decode_finished),
    .ctl_start        (ctl_start),
    .ctl_column       (ctl_column),
    .ctl_first        (ctl_first),
    .ctl_last         (ctl_last),
    .ctl_llr_table    (ctl_llr_table),
    .status_done      (status_done),
    .status_check_ok  (status_check_ok),
    .buffers_empty    (buffers_empty),
    .unload_start     (unload_start),
    .block_done       (block_done),
    .rows_ok          (rows_ok),
    .status_request   (status_request),
    .status_data      (status_data),
    .status_taken     (status_taken),
    .status_sending   (status_sending)
  );

  // CLOCK-DOMAIN CROSSINGS
  // ROUNDS crosses as its two low bits, which tell 1 to 4 apart
  logic        config_request;
  logic [2:0]  config_rounds;
  logic [15:0] config_llr_table;
  logic        config_taken;
  logic        config_busy;
  logic        fabric_status_valid;
  logic [4:0]  fabric_status;

  handshake_crossing #(
    .WIDTH  (18),
    .SETTLE (12)
  ) u_config_crossing (
    .send_clk      (fabric_clk),
    .send_rst_n    (fabric_reset_n),
    .send_request  (config_request),
    .send_data     ({config_rounds[1:0], config_llr_table}),
    .send_taken    (config_taken),
    .send_busy     (config_busy),
    .receive_clk   (core_clk),
    .receive_rst_n (core_reset_n),
    .receive_valid (config_received),
    .receive_data  (core_config)
  );

  handshake_crossing #(
    .WIDTH  (5),
    .SETTLE (12)
  ) u_status_crossing (
    .send_clk      (core_clk),
    .send_rst_n    (core_reset_n),
    .send_request  (status_request),
    .send_data     (status_data),
    .send_taken    (status_taken),
    .send_busy     (status_sending),
    .receive_clk   (fabric_clk),
    .receive_rst_n (fabric_reset_n),
    .receive_valid (fabric_status_valid),
    .receive_data  (fabric_status)
  );

  // The fabric's synchronized reset and the restart flag reach the core as levels
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_fabric_running_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (fabric_reset_n),
    .q     (fabric_running)
  );

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_halted_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (halted),
    .q     (fabric_halted)
  );

  // REGISTERS
  logic        write_valid;
  logic [2:0]  access_address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic        interrupt;

  ahb_slave u_ahb_slave (
    .clk            (fabric_clk),
    .rst_n          (fabric_reset_n),
    .port_rst_n     (fabric_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr[4:2]),
    .htrans_active  (ahb_htrans[1]),
    .hwrite         (ahb_hwrite),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .write_valid    (write_valid),
    .access_address (access_address),
    .write_data     (write_data),
    .read_data      (read_data)
  );

  register_file u_register_file (
    .clk              (fabric_clk),
    .rst_n            (fabric_reset_n),
    .write_valid      (write_valid),
    .access_address   (access_address),
    .write_data       (write_data),
    .read_data        (read_data),
    .status_valid     (fabric_status_valid),
    .status_busy      (fabric_status[0]),
    .status_done      (fabric_status[1]),
    .status_passed    (fabric_status[2]),
    .status_aborted   (fabric_status[3]),
    .status_closed    (fabric_status[4]),
    .config_request   (config_request),
    .config_rounds    (config_rounds),
    .config_llr_table (config_llr_table),
    .config_taken     (config_taken),
    .config_busy      (config_busy),
    .halted           (halted),
    .irq              (interrupt)
  );

  // Gated as soft_in_ready is, by the fabric's raw and synchronized resets
  assign irq = interrupt & fabric_rst_n & fabric_reset_n;

  // PASS-THROUGH BUS
  pass_through_pipe u_pass_through_pipe (
    .clk       (fabric_clk),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

endmodule
