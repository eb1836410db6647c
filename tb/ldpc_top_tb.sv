`timescale 1ns/1ps

module ldpc_top_tb;

  // BLOCK AND REGISTER CONSTANTS
  localparam int SOFT_BEATS = 1536;
  localparam int HARD_BEATS = 768;
  localparam int CYCLE_LIMIT = 46000;
  localparam int STATUS_WORDS = 4;
  localparam int MAX_CASES = 4;
  localparam int MAX_RESULTS = 6;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam logic [255:0] UNLOADED = {8{32'h1F2E3D4C}};
  localparam int AHB_LIMIT = 500;
  localparam int ABORT_EDGES = 13;               // fabric_clk edges from core_rst_n rising to ABORT

  localparam logic [31:0] ADDRESS_ID = 32'h00;
  localparam logic [31:0] ADDRESS_CONFIG = 32'h04;
  localparam logic [31:0] ADDRESS_LLR_TABLE = 32'h08;
  localparam logic [31:0] ADDRESS_STATUS = 32'h0C;
  localparam logic [31:0] ADDRESS_IRQ_STATUS = 32'h10;
  localparam logic [31:0] ADDRESS_IRQ_ENABLE = 32'h14;
  localparam logic [31:0] ADDRESS_BLOCK_COUNT = 32'h18;
  localparam logic [31:0] ADDRESS_FAIL_COUNT = 32'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4C445043;
  localparam logic [31:0] DEFAULT_LLR_TABLE = 32'h000097E2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] PASSED = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;
  localparam logic [31:0] SYNCING = 32'h8;
  localparam logic [31:0] HALTED = 32'h10;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY_TRANSFER = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'd2;

  // VECTOR CASES
  localparam string CLEAN = "clean";
  localparam string NOISY = "noisy";
  localparam string HEAVY = "heavy";
  localparam string STRONG = "strong";
  localparam string DECISION = "hard";
  localparam string TABLE = "table";
  localparam string SYNDROME = "syndrome";
  localparam string ERASED = "erased";           // built by the bench, not read from tests/cases
  localparam logic [31:0] ERASED_TABLE = 32'h000097E0;
  localparam int ERASED_ROW = 37;

  // CLOCKS, RESETS AND PORTS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  logic soft_in_valid = 1'b0;
  logic [255:0] soft_in_data = '0;
  wire soft_in_ready;
  wire hard_out_valid;
  wire [255:0] hard_out_data;
  logic hard_out_ready = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  logic pass_in_valid = 1'b0;
  logic [511:0] pass_in_data = '0;
  wire pass_out_valid;
  wire [511:0] pass_out_data;

  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // The bench is the only AHB-Lite master. A second slave with no wait states answers where other_data_phase is 1.
  // At power-up ahb_hready is held at 1 while fabric_rst_n is low (Interface, Where requests meet, power-up).
  logic other_data_phase = 1'b0;
  logic power_up = 1'b0;

  assign ahb_hready = (other_data_phase || power_up) ? 1'b1 : ahb_hreadyout;

  ldpc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .soft_in_valid(soft_in_valid),
    .soft_in_data(soft_in_data),
    .soft_in_ready(soft_in_ready),
    .hard_out_valid(hard_out_valid),
    .hard_out_data(hard_out_data),
    .hard_out_ready(hard_out_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .pass_in_valid(pass_in_valid),
    .pass_in_data(pass_in_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_data(pass_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  int seed = 1;
  real core_period_ns = 1.111;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint watchdog_cycle = 0;
  string watchdog_phase = "start";
  int error_count = 0;
  string first_error = "";

  // VECTORS
  logic [255:0] soft_image [MAX_CASES * SOFT_BEATS];
  logic [255:0] hard_image [MAX_RESULTS * HARD_BEATS];
  logic [31:0] result_status [MAX_RESULTS * STATUS_WORDS];
  string case_name [MAX_CASES];
  int case_count = 0;
  int result_case [MAX_RESULTS];
  int result_rounds [MAX_RESULTS];
  int result_count = 0;

  // SOFT-INPUT DRIVER STATE
  int soft_pending [$];
  int soft_current = -1;
  int soft_beat = 0;
  longint soft_first_cycle = 0;
  int soft_gaps = 0;
  int soft_gap_left = 0;
  int soft_hold_at = -1;
  longint soft_accepted = 0;
  logic soft_valid_next = 1'b0;
  logic [255:0] soft_data_next = '0;
  longint soft_accepted_at_release = 0;

  // With source_told at 0 the source and the sink learn of a core reset only from software, at the restart
  bit source_told = 1'b1;
  bit core_halted = 1'b0;

  // HARD-OUTPUT MONITOR STATE
  int loaded_result [$];
  longint loaded_first_cycle [$];
  int blocks_loaded = 0;
  int blocks_done = 0;
  int hard_beat = 0;
  int hard_mismatches = 0;
  longint hard_accepted = 0;
  int hard_stalls = 0;
  int hard_ready_left = 0;
  int hard_hold_low = 0;
  logic hard_ready_level = 1'b0;
  logic hard_held = 1'b0;
  logic [255:0] hard_held_data = '0;
  bit timing_checked = 1'b1;
  bit hard_backpressure = 1'b0;
  int block_cycles_figure = -1;

  // REGISTER EXPECTATIONS
  int expected_block_count = 0;
  int expected_fail_count = 0;
  bit last_passed = 1'b0;

  // AHB-LITE STATE
  logic data_phase_ours = 1'b0;
  bit fabric_settled = 1'b0;
  bit master_in_data_phase = 1'b0;
  longint fabric_released_cycle = -100;
  longint last_completion_cycle = 0;

  // RESET AND INTERRUPT EDGES
  bit core_reset_fell = 1'b0;             // since the last core_clk edge
  bit fabric_reset_fell = 1'b0;           // since the last fabric_clk edge
  int irq_release_edges = 0;              // fabric_clk edges until the synchronized reset is released
  longint core_rise_fabric_cycle = 0;     // fabric_cycle when core_rst_n last rose
  longint irq_rise_cycle = 0;             // fabric edge after which irq last rose
  int irq_rises = 0;

  // PASS-THROUGH HISTORY
  logic [512:0] pass_sampled [2];
  logic [512:0] pass_next = '0;
  int pass_compared = 0;

  // REPORTING
  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 20) $display("ERROR at %0.3f ns, core cycle %0d, fabric cycle %0d: %s", $realtime, core_cycle, fabric_cycle, message);
    if (error_count >= 200) finish_run();
  endtask

  task automatic finish_run();
    $display("soft beats accepted %0d, hard beats accepted %0d, blocks loaded %0d, blocks finished %0d, pass-through cycles compared %0d",
             soft_accepted, hard_accepted, blocks_loaded, blocks_done, pass_compared);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic arm_watchdog(input int cycles, input string phase);
    watchdog_cycle = core_cycle + cycles;
    watchdog_phase = phase;
  endtask

  // VECTOR LOADING
  task automatic load_result(input string name, input int rounds, output int result);
    int slot;
    string stem;
    slot = -1;
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name) slot = i;
    if (slot < 0 && case_count == MAX_CASES || result_count == MAX_RESULTS) begin
      fail("a run loads more vectors than the bench holds");
      finish_run();
    end
    if (slot < 0) begin
      slot = case_count;
      case_count++;
      case_name[slot] = name;
      for (int beat = 0; beat < SOFT_BEATS; beat++) soft_image[slot * SOFT_BEATS + beat] = UNLOADED;
      $readmemh({"tests/cases/", name, ".soft.hex"}, soft_image, slot * SOFT_BEATS, slot * SOFT_BEATS + SOFT_BEATS - 1);
      for (int beat = 0; beat < SOFT_BEATS; beat++)
        if (soft_image[slot * SOFT_BEATS + beat] == UNLOADED) begin
          fail($sformatf("tests/cases/%s.soft.hex has no beat %0d", name, beat));
          break;
        end
    end
    result = result_count;
    result_count++;
    result_case[result] = slot;
    result_rounds[result] = rounds;
    stem = $sformatf("tests/cases/%s.r%0d", name, rounds);
    for (int beat = 0; beat < HARD_BEATS; beat++) hard_image[result * HARD_BEATS + beat] = UNLOADED;
    for (int word = 0; word < STATUS_WORDS; word++) result_status[result * STATUS_WORDS + word] = 32'hAAAAAAAA;
    $readmemh({stem, ".hard.hex"}, hard_image, result * HARD_BEATS, result * HARD_BEATS + HARD_BEATS - 1);
    $readmemh({stem, ".status.hex"}, result_status, result * STATUS_WORDS, result * STATUS_WORDS + STATUS_WORDS - 1);
    for (int beat = 0; beat < HARD_BEATS; beat++)
      if (hard_image[result * HARD_BEATS + beat] == UNLOADED) begin
        fail($sformatf("%s.hard.hex has no beat %0d", stem, beat));
        break;
      end
    if (result_status[result * STATUS_WORDS] > 1 || result_status[result * STATUS_WORDS + 1] < 1000
        || result_status[result * STATUS_WORDS + 1] > 100000 || result_status[result * STATUS_WORDS + 2] > 32'hFFFF
        || result_status[result * STATUS_WORDS + 3] != rounds)
      fail($sformatf("%s.status.hex is not PASSED, block cycles, LLR table and ROUNDS", stem));
  endtask

  // Every read is an unreliable 0, which ERASED_TABLE maps to LLR 0, except segments 0 and 4 of ERASED_ROW, read
  // as reliable ones. Every check then has at least two inputs at 0, so every message is 0 and each decision is the
  // hard bit read. Each row check takes one bit of every segment, so the row stays a row codeword, while the 128
  // columns with a single 1 fail their column checks. Both segments belong to partition 0, so the block fails
  // through partition 0's column flag alone. The schedule does not depend on the data, so the cycle count is taken
  // from another result at the same ROUNDS.
  task automatic build_erased_result(input int timing_from, output int result);
    int slot;
    int position;
    int source_beat;
    if (case_count == MAX_CASES || result_count == MAX_RESULTS) begin
      fail("a run loads more vectors than the bench holds");
      finish_run();
    end
    slot = case_count;
    case_count++;
    case_name[slot] = ERASED;
    for (int beat = 0; beat < SOFT_BEATS; beat++) soft_image[slot * SOFT_BEATS + beat] = '0;
    soft_image[slot * SOFT_BEATS + 24 * ERASED_ROW] = {128'h0, {128{1'b1}}};
    soft_image[slot * SOFT_BEATS + 24 * ERASED_ROW + 2] = {128'h0, {128{1'b1}}};

    result = result_count;
    result_count++;
    result_case[result] = slot;
    result_rounds[result] = result_rounds[timing_from];
    for (int beat = 0; beat < HARD_BEATS; beat++)
      for (int bit_index = 0; bit_index < 256; bit_index++) begin
        position = 256 * (beat % 12) + bit_index;
        source_beat = slot * SOFT_BEATS + 24 * (beat / 12) + position / 128;
        hard_image[result * HARD_BEATS + beat][bit_index] = soft_image[source_beat][2 * (position % 128)];
      end
    result_status[result * STATUS_WORDS] = 32'h0;
    result_status[result * STATUS_WORDS + 1] = result_status[timing_from * STATUS_WORDS + 1];
    result_status[result * STATUS_WORDS + 2] = ERASED_TABLE;
    result_status[result * STATUS_WORDS + 3] = result_rounds[timing_from];
  endtask

  function automatic bit expected_pass(input int result);
    return result_status[result * STATUS_WORDS][0];
  endfunction

  function automatic int model_cycles(input int result);
    return int'(result_status[result * STATUS_WORDS + 1]);
  endfunction

  function automatic logic [31:0] model_table(input int result);
    return result_status[result * STATUS_WORDS + 2];
  endfunction

  function automatic string result_text(input int result);
    return $sformatf("%s at ROUNDS %0d", case_name[result_case[result]], result_rounds[result]);
  endfunction

  // CLOCKS
  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    #(0.37);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = 1'b0;
    end
  end

  // CORE SIDE
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!core_rst_n) begin
      if (soft_in_ready) fail("soft_in_ready is 1 at a core_clk edge while core_rst_n is low");
      if (hard_out_valid) fail("hard_out_valid is 1 at a core_clk edge while core_rst_n is low");
    end else if (core_reset_fell) begin
      if (soft_in_valid && soft_in_ready) fail("a soft-input beat was taken at the first core_clk edge after a core reset pulse");
      if (hard_out_valid) fail("hard_out_valid is 1 at the first core_clk edge after a core reset pulse");
    end
    core_reset_fell = 1'b0;
    soft_edge();
    hard_edge();
    if (watchdog_cycle != 0 && core_cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: %s did not happen in time", watchdog_phase));
      finish_run();
    end
  end

  always @(negedge core_rst_n) core_reset_fell = 1'b1;

  always @(posedge core_rst_n) core_rise_fabric_cycle = fabric_cycle;

  // Inputs change on the falling edge, so the design and the bench sample the same values at the rising edge.
  always @(negedge core_clk) begin
    soft_in_valid = soft_valid_next;
    soft_in_data = soft_data_next;
    hard_out_ready = hard_ready_level;
  end

  task automatic soft_edge();
    if (soft_in_valid && soft_in_ready && core_halted)
      fail($sformatf("soft-input beat %0d was accepted after a core reset, before software restarted the core", soft_beat));
    if (soft_in_valid && soft_in_ready) begin
      if (soft_beat == 0) soft_first_cycle = core_cycle;
      soft_accepted++;
      soft_beat++;
      if (soft_beat == SOFT_BEATS) begin
        loaded_result.push_back(soft_current);
        loaded_first_cycle.push_back(soft_first_cycle);
        blocks_loaded++;
        soft_current = -1;
        soft_beat = 0;
      end
    end
    if (soft_current < 0 && soft_pending.size() > 0) begin
      soft_current = soft_pending.pop_front();
      soft_beat = 0;
    end

    if (soft_in_valid && !soft_in_ready) begin
      // an offered beat stays on the bus until it is taken
    end else if (soft_current >= 0 && soft_beat != soft_hold_at && soft_gap_left == 0) begin
      soft_valid_next = 1'b1;
      soft_data_next = soft_image[result_case[soft_current] * SOFT_BEATS + soft_beat];
      if (soft_gaps != 0 && $urandom_range(15) == 0) soft_gap_left = $urandom_range(40, 1);
      if (soft_gaps != 0 && $urandom_range(767) == 0) soft_gap_left = $urandom_range(600, 200);
    end else begin
      soft_valid_next = 1'b0;
      if (soft_gap_left > 0) soft_gap_left--;
    end
  endtask

  task automatic hard_edge();
    logic [255:0] expected;
    int result;
    int differing;
    if (hard_out_valid && hard_out_ready) begin
      hard_accepted++;
      if (loaded_result.size() == 0) begin
        fail("a hard-output beat was offered and taken while no loaded block was pending");
      end else begin
        result = loaded_result[0];
        expected = hard_image[result * HARD_BEATS + hard_beat];
        if (hard_out_data != expected) begin
          hard_mismatches++;
          if (hard_mismatches <= 3) begin
            differing = 0;
            for (int bit_index = 255; bit_index >= 0; bit_index--)
              if (hard_out_data[bit_index] != expected[bit_index]) differing = bit_index;
            fail($sformatf("hard-output beat %0d of %s mismatches the model in %0d bits: row %0d, first bit %0d, word %0d got %h expected %h",
                           hard_beat, result_text(result), $countones(hard_out_data ^ expected), hard_beat / 12,
                           256 * (hard_beat % 12) + differing, differing / 32, hard_out_data[32 * (differing / 32) +: 32],
                           expected[32 * (differing / 32) +: 32]));
          end
        end
        hard_beat++;
        if (hard_beat == HARD_BEATS) block_finished();
      end
    end

    if (hard_held && core_rst_n && hard_out_valid && hard_out_data != hard_held_data)
      fail("hard_out_data changed while hard_out_valid stayed 1 and the beat had not been taken");
    hard_held = core_rst_n && hard_out_valid && !hard_out_ready;
    hard_held_data = hard_out_data;
    if (hard_held) hard_stalls++;

    if (hard_hold_low > 0) begin
      hard_hold_low--;
      hard_ready_level = 1'b0;
    end else if (hard_ready_left > 0) begin
      hard_ready_left--;
    end else if (!hard_backpressure) begin
      hard_ready_level = 1'b1;
    end else begin
      hard_ready_level = !hard_ready_level;
      hard_ready_left = hard_ready_level ? $urandom_range(60) : $urandom_range(200, 20);
    end
  endtask

  task automatic block_finished();
    int result;
    int cycles;
    int model;
    result = loaded_result.pop_front();
    cycles = int'(core_cycle - loaded_first_cycle.pop_front() + 1);
    model = model_cycles(result);
    $display("block %0d (%s) finished at core cycle %0d: %0d cycles, model %0d, %0d beats mismatched",
             blocks_done + 1, result_text(result), core_cycle, cycles, model, hard_mismatches);
    if (timing_checked) begin
      if (1000 * (cycles > model ? cycles - model : model - cycles) > 5 * model)
        fail($sformatf("block %0d (%s) took %0d cycles, more than 0.5%% from the model's %0d", blocks_done + 1,
                       result_text(result), cycles, model));
      if (cycles > CYCLE_LIMIT)
        fail($sformatf("block %0d (%s) took %0d cycles, over the limit of %0d", blocks_done + 1, result_text(result),
                       cycles, CYCLE_LIMIT));
      if (block_cycles_figure < 0 && result_rounds[result] == 4) block_cycles_figure = cycles;
    end
    hard_beat = 0;
    hard_mismatches = 0;
    expected_block_count++;
    if (!expected_pass(result)) expected_fail_count++;
    last_passed = expected_pass(result);
    blocks_done++;
  endtask

  // Every soft beat, loaded block and pending hard beat of the core is dropped by a core reset.
  task automatic abort_core_traffic();
    loaded_result.delete();
    loaded_first_cycle.delete();
    hard_beat = 0;
    hard_mismatches = 0;
    soft_beat = 0;
  endtask

  task automatic rewind_source();
    soft_beat = 0;
    if (soft_current >= 0) begin
      soft_data_next = soft_image[result_case[soft_current] * SOFT_BEATS];
      soft_in_data = soft_data_next;
    end
  endtask

  task automatic queue_block(input int result);
    soft_pending.push_back(result);
  endtask

  // FABRIC SIDE
  always @(posedge fabric_clk) begin
    logic [511:0] data;
    fabric_cycle = fabric_cycle + 1;
    if (fabric_cycle > 2) begin
      pass_compared++;
      if ({pass_out_valid, pass_out_data} != pass_sampled[1])
        fail($sformatf("pass_out differs from pass_in of two fabric_clk edges before: valid %b data %h, expected valid %b data %h",
                       pass_out_valid, pass_out_data, pass_sampled[1][512], pass_sampled[1][511:0]));
    end
    pass_sampled[1] = pass_sampled[0];
    pass_sampled[0] = {pass_in_valid, pass_in_data};
    for (int word = 0; word < 16; word++) data[32 * word +: 32] = $urandom;
    pass_next = {$urandom_range(3) != 0, data};

    // A data phase addressed to the block waits out a fabric reset. Otherwise ahb_hreadyout stays 1. The
    // slave's address-phase flops have no reset, so it is judged once it has been ready after power-on.
    if (fabric_cycle > 2) begin
      if (!fabric_rst_n && irq) fail("irq is 1 at a fabric_clk edge while fabric_rst_n is low");
      if (fabric_rst_n && fabric_reset_fell && irq) fail("irq is 1 at the first fabric_clk edge after a fabric reset pulse");
      if (fabric_settled && !fabric_rst_n && data_phase_ours && ahb_hreadyout)
        fail("ahb_hreadyout is 1 in a data phase of the block while fabric_rst_n is low");
      if (fabric_settled && !data_phase_ours && !ahb_hreadyout) fail("ahb_hreadyout is 0 outside a data phase of the block");
      if (ahb_hreadyout && ahb_hresp) fail("ahb_hresp is ERROR");
      if (fabric_rst_n && ahb_hreadyout) fabric_settled = 1'b1;
    end
    if (data_phase_ours && ahb_hready) begin
      if (fabric_cycle - fabric_released_cycle < 3)
        fail($sformatf("a data phase completed %0d fabric_clk edges after fabric_rst_n rose, before the synchronized reset was released",
                       fabric_cycle - fabric_released_cycle));
      data_phase_ours = 1'b0;
      last_completion_cycle = fabric_cycle;
    end
    if (ahb_hsel && ahb_htrans[1] && ahb_hready) data_phase_ours = 1'b1;
    fabric_reset_fell = 1'b0;
    if (!fabric_rst_n) irq_release_edges = 2;
    else if (irq_release_edges > 0) irq_release_edges--;
  end

  // The reset synchronizer releases the fabric two edges after fabric_rst_n rises, and irq stays 0 until then.
  always @(negedge fabric_rst_n) begin
    fabric_reset_fell = 1'b1;
    irq_release_edges = 2;
  end

  always @(posedge irq) begin
    irq_rises++;
    irq_rise_cycle = fabric_cycle;
    if (fabric_cycle > 2 && irq_release_edges > 0)
      fail("irq rose during a fabric reset, before the synchronized reset was released");
  end

  always @(negedge fabric_clk) begin
    {pass_in_valid, pass_in_data} = pass_next;
  end

  // AHB-LITE MASTER
  // The master drives on the falling edge and reads hready and hrdata there, which hold until the rising edge.
  // A fabric reset that falls in between stops a data phase of the block, which then waits out the reset.
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit completed);
    int edges;
    logic ready;
    logic [31:0] data;
    completed = 1'b0;
    read_data = '0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    edges = 0;
    forever begin
      ready = ahb_hready;
      @(posedge fabric_clk);
      if (ready) break;
      edges++;
      if (edges == AHB_LIMIT) begin
        fail($sformatf("AHB-Lite address phase at %h not taken in %0d fabric cycles", address, AHB_LIMIT));
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        return;
      end
      @(negedge fabric_clk);
    end

    master_in_data_phase = 1'b1;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    edges = 0;
    forever begin
      ready = ahb_hready;
      data = ahb_hrdata;
      @(posedge fabric_clk);
      if (ready && fabric_rst_n) break;
      edges++;
      if (edges == AHB_LIMIT) begin
        fail($sformatf("AHB-Lite data phase at %h not completed in %0d fabric cycles", address, AHB_LIMIT));
        master_in_data_phase = 1'b0;
        return;
      end
      @(negedge fabric_clk);
    end
    master_in_data_phase = 1'b0;
    read_data = data;
    completed = 1'b1;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    ahb_transfer(1'b1, address, value, WORD, unused, completed);
    if (!completed) fail($sformatf("write of %h to %h did not complete", value, address));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value);
    bit completed;
    ahb_transfer(1'b0, address, '0, WORD, value, completed);
    if (!completed) fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Status crosses from the core, so it is polled until it matches or the limit of fabric cycles has passed.
  task automatic reg_poll(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int limit, input string what);
    logic [31:0] value;
    longint start;
    start = fabric_cycle;
    forever begin
      reg_read(address, value);
      if ((value & mask) == (expected & mask)) return;
      if (fabric_cycle - start > limit) begin
        fail($sformatf("%s: register %h still reads %h after %0d fabric cycles, expected %h under mask %h", what,
                       address, value, limit, expected, mask));
        return;
      end
    end
  endtask

  // The configuration that the model used for a result.
  task automatic program_for(input int result);
    set_config(result_rounds[result], model_table(result));
  endtask

  task automatic wait_config_synced();
    reg_poll(ADDRESS_STATUS, SYNCING, 32'h0, 200, "configuration handshake");
  endtask

  task automatic set_config(input int rounds, input logic [31:0] llr_table);
    reg_write(ADDRESS_CONFIG, rounds);
    reg_write(ADDRESS_LLR_TABLE, llr_table);
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, rounds, "CONFIG after its write");
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, llr_table, "LLR_TABLE after its write");
    wait_config_synced();
  endtask

  // irq may follow IRQ_STATUS and IRQ_ENABLE by a register stage, so it is read two fabric edges later.
  task automatic expect_irq(input logic level, input string what);
    repeat (2) @(negedge fabric_clk);
    if (irq != level) fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // After a block's last hard beat the DONE event reaches the fabric, which is checked with the counters.
  task automatic check_done(input string what, input bit next_loading);
    logic [31:0] enable;
    logic [31:0] pending;
    reg_poll(ADDRESS_IRQ_STATUS, DONE, DONE, 100, {what, ": DONE after the last hard-output beat"});
    reg_expect(ADDRESS_STATUS, PASSED | ABORTED, last_passed ? PASSED : 32'h0, {what, ": STATUS after DONE"});
    reg_expect(ADDRESS_BLOCK_COUNT, 32'hFFFFFFFF, expected_block_count & 32'hFFFF, {what, ": BLOCK_COUNT"});
    reg_expect(ADDRESS_FAIL_COUNT, 32'hFFFFFFFF, expected_fail_count & 32'hFFFF, {what, ": FAIL_COUNT"});
    reg_poll(ADDRESS_STATUS, BUSY, next_loading ? BUSY : 32'h0, 100, {what, ": STATUS.BUSY after DONE"});
    reg_read(ADDRESS_IRQ_ENABLE, enable);
    if ((enable & DONE) != 0 && !irq) fail({what, ": irq is 0 with DONE pending and enabled"});
    reg_write(ADDRESS_IRQ_STATUS, DONE);
    reg_read(ADDRESS_IRQ_STATUS, pending);
    if ((pending & DONE) != 0) fail({what, ": IRQ_STATUS.DONE is still 1 after its clear"});
    expect_irq((pending & enable) != 0, {what, ": after DONE was cleared"});
  endtask

  task automatic wait_blocks_done(input int count, input int cycles, input string phase);
    arm_watchdog(cycles, phase);
    wait (blocks_done >= count);
  endtask

  task automatic wait_blocks_loaded(input int count, input int cycles, input string phase);
    arm_watchdog(cycles, phase);
    wait (blocks_loaded >= count);
  endtask

  // RESETS
  task automatic drop_core_reset(input real offset_ns);
    @(posedge core_clk);
    drop_core_reset_now(offset_ns);
  endtask

  task automatic drop_core_reset_now(input real offset_ns);
    #(offset_ns);
    $display("core reset falls at %0.3f ns, core cycle %0d, with %0d soft beats of the current block and %0d hard beats taken",
             $realtime, core_cycle, soft_beat, hard_beat);
    core_rst_n = 1'b0;
    core_halted = 1'b1;
    #(0.001);
    if (soft_in_ready) fail("soft_in_ready is 1 just after core_rst_n fell");
    if (hard_out_valid) fail("hard_out_valid is 1 just after core_rst_n fell");
    if (source_told) abort_core_traffic();
  endtask

  // The block in progress is offered again from its first beat, in the first cycle after the release.
  task automatic raise_core_reset(input int cycles, input real offset_ns);
    repeat (cycles) @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b1;
    if (source_told) rewind_source();
    @(posedge core_clk);
    @(negedge core_clk);
    if (soft_in_ready) fail("soft_in_ready is 1 at the second core_clk edge after core_rst_n rose");
    if (hard_out_valid) fail("hard_out_valid is 1 at the second core_clk edge after core_rst_n rose");
  endtask

  task automatic drop_fabric_reset(input real offset_ns);
    @(posedge fabric_clk);
    drop_fabric_reset_now(offset_ns);
  endtask

  task automatic drop_fabric_reset_now(input real offset_ns);
    #(offset_ns);
    if (data_phase_ours) $display("fabric reset falls at %0.3f ns, fabric cycle %0d, in a data phase of the block", $realtime, fabric_cycle);
    else $display("fabric reset falls at %0.3f ns, fabric cycle %0d, with the bus idle", $realtime, fabric_cycle);
    fabric_rst_n = 1'b0;
    #(0.001);
    if (data_phase_ours && ahb_hreadyout) fail("ahb_hreadyout is 1 in a data phase of the block just after fabric_rst_n fell");
    if (!data_phase_ours && !ahb_hreadyout) fail("ahb_hreadyout is 0 with the bus idle just after fabric_rst_n fell");
    if (irq) fail("irq is 1 just after fabric_rst_n fell");
    expected_block_count = 0;
    expected_fail_count = 0;
    last_passed = 1'b0;
  endtask

  // With first_read set, a read of CONFIG is offered in the first fabric cycle after the release. Its data
  // phase waits for the slave's synchronized reset and then reads the reset value.
  task automatic raise_fabric_reset(input int cycles, input real offset_ns, input bit first_read);
    logic [31:0] value;
    bit completed;
    repeat (cycles) @(posedge fabric_clk);
    #(offset_ns);
    fabric_rst_n = 1'b1;
    fabric_released_cycle = fabric_cycle;
    if (!first_read) return;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_CONFIG;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_transfer(1'b0, ADDRESS_CONFIG, '0, WORD, value, completed);
    if (!completed) fail("the first AHB-Lite read after the fabric reset did not complete");
    else if (value != 32'h4) fail($sformatf("the first read after the fabric reset gives CONFIG %h, expected the reset value 4", value));
    else if (last_completion_cycle - fabric_released_cycle > 6)
      fail($sformatf("the first read after the fabric reset took %0d fabric cycles", last_completion_cycle - fabric_released_cycle));
  endtask

  // The aborted flag and ABORT are left out where a core reset may have ended since the last fabric reset.
  // BUSY, SYNCING and HALTED follow the core, so they are not reset values.
  task automatic check_reset_values(input string what, input bit after_fabric_reset, input logic [31:0] irq_enable);
    logic [31:0] status_mask;
    status_mask = after_fabric_reset ? (PASSED | ABORTED | 32'hFFFFFFE0) : (PASSED | 32'hFFFFFFE0);
    reg_expect(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, {what, ": ID"});
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h4, {what, ": CONFIG"});
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, DEFAULT_LLR_TABLE, {what, ": LLR_TABLE"});
    reg_expect(ADDRESS_STATUS, status_mask, 32'h0, {what, ": STATUS"});
    reg_expect(ADDRESS_IRQ_STATUS, after_fabric_reset ? 32'hFFFFFFFF : ~ABORT, 32'h0, {what, ": IRQ_STATUS"});
    reg_expect(ADDRESS_IRQ_ENABLE, 32'hFFFFFFFF, irq_enable, {what, ": IRQ_ENABLE"});
    reg_expect(ADDRESS_BLOCK_COUNT, 32'hFFFFFFFF, 32'h0, {what, ": BLOCK_COUNT"});
    reg_expect(ADDRESS_FAIL_COUNT, 32'hFFFFFFFF, 32'h0, {what, ": FAIL_COUNT"});
    expect_irq(1'b0, {what, ": nothing pending"});
  endtask

  // Both resets fall before the first clock edge, so that flops with an asynchronous reset see the event.
  // Unless the core goes first, the fabric is released first, so the core's aborted status meets a running
  // fabric side.
  task automatic power_on(input bit core_first, input int hold_fabric_cycles);
    #(0.1);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    power_up = 1'b1;
    core_halted = 1'b1;
    arm_watchdog(4000, "power-on");
    repeat (8) @(posedge core_clk);
    if (core_first) begin
      #(0.41);
      core_rst_n = 1'b1;
      repeat (hold_fabric_cycles) @(posedge fabric_clk);
      #(0.83);
      soft_accepted_at_release = soft_accepted;
      fabric_rst_n = 1'b1;
      power_up = 1'b0;
    end else begin
      @(posedge fabric_clk);
      #(0.83);
      fabric_rst_n = 1'b1;
      power_up = 1'b0;
      repeat (4) @(posedge core_clk);
      #(0.29);
      core_rst_n = 1'b1;
    end
    repeat (4) @(posedge fabric_clk);
    reg_expect(ADDRESS_ID, 32'hFFFFFFFF, ID_VALUE, "ID after power-on");
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "power-on: ABORT when the core reset ends");
    wait_config_synced();
    restart_core("power-on");
  endtask

  // Software's answer to a core reset: once the abort is seen, ABORT is cleared, the source and the sink go back
  // to a block boundary and HALTED is written with 1.
  task automatic restart_core(input string what);
    reg_poll(ADDRESS_STATUS, ABORTED | HALTED, ABORTED | HALTED, 200, {what, ": STATUS.ABORTED and HALTED before the restart"});
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    if (!source_told) begin
      abort_core_traffic();
      rewind_source();
    end
    reg_write(ADDRESS_STATUS, HALTED);
    core_halted = 1'b0;
    reg_expect(ADDRESS_STATUS, HALTED, 32'h0, {what, ": STATUS.HALTED after the restart"});
  endtask

  // RAW AHB-LITE CYCLES
  task automatic ahb_drive(input logic select, input logic [1:0] transfer, input logic write, input logic [31:0] address,
                           input logic [31:0] write_data);
    @(negedge fabric_clk);
    ahb_hsel = select;
    ahb_htrans = transfer;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = WORD;
    ahb_hwdata = write_data;
  endtask

  task automatic ahb_edge(input string what);
    if (!ahb_hready) fail({what, ": the slave inserted a wait state"});
    @(posedge fabric_clk);
  endtask

  // RUNS
  initial begin : scenario
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pass_sampled[0] = '0;
    pass_sampled[1] = '0;
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "config_reset": run_config_reset();
      "backpressure": run_backpressure();
      "rounds1": run_rounds1();
      "registers": run_registers();
      "gated_reset": run_gated_reset();
      "restart": run_restart();
      "config_restore": run_config_restore();
      "late_abort": run_late_abort();
      "reset_pulse": run_reset_pulse();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
    repeat (20) @(posedge fabric_clk);
    if (loaded_result.size() != 0 || soft_current >= 0 || soft_pending.size() != 0)
      fail("the run ended with blocks still pending");
    finish_run();
  end

  // Blocks back to back at the full four rounds, without backpressure: the block with the strongest priors, then
  // the one whose decision differs from its saturated extrinsic. The next block loads during the unload. The
  // first block's LLR table is replaced while it decodes, and the block must keep the table that it sampled.
  task automatic run_workload();
    int first;
    int second;
    load_result(STRONG, 4, first);
    load_result(DECISION, 4, second);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_IRQ_ENABLE, DONE);
    program_for(first);
    queue_block(first);
    queue_block(second);
    wait_blocks_loaded(1, 4 * SOFT_BEATS, "first workload load");
    repeat (100) @(posedge core_clk);
    program_for(second);
    wait_blocks_done(1, 2 * CYCLE_LIMIT, "first workload block");
    check_done("first workload block", 1'b1);
    wait_blocks_done(2, 2 * CYCLE_LIMIT, "second workload block");
    check_done("second workload block", 1'b0);
    if (block_cycles_figure < 0) fail("no block gave a block_cycles figure");
    else $display("FIGURE block_cycles %0d", block_cycles_figure);
  endtask

  task automatic check_abort(input string what, input int blocks_before);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, {what, ": IRQ_STATUS.ABORT after the core reset"});
    expect_irq(1'b1, {what, ": ABORT pending and enabled"});
    reg_poll(ADDRESS_STATUS, BUSY | ABORTED, ABORTED, 100, {what, ": STATUS after the core reset"});
    reg_expect(ADDRESS_BLOCK_COUNT, 32'hFFFFFFFF, blocks_before, {what, ": BLOCK_COUNT is kept by a core reset"});
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    reg_expect(ADDRESS_IRQ_STATUS, ABORT, 32'h0, {what, ": IRQ_STATUS.ABORT after its clear"});
    expect_irq(1'b0, {what, ": after ABORT was cleared"});
    if (blocks_done != blocks_before) fail({what, ": a block finished that the core reset aborted"});
    restart_core(what);
  endtask

  // Core resets alone during a load, a decode, an unload and a configuration handshake, each dropped between
  // clock edges, and short pulses while status crosses. Then a block is decoded in full and ended by a core
  // reset right behind its last hard beat.
  task automatic run_core_reset();
    int clean;
    int noisy;
    logic [31:0] value;
    load_result(CLEAN, 1, clean);
    load_result(NOISY, 1, noisy);
    power_on(1'b0, 0);
    reg_expect(ADDRESS_STATUS, ABORTED | BUSY, ABORTED, "power-on: STATUS after the core reset ended");
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_IRQ_ENABLE, DONE | ABORT);
    program_for(noisy);

    queue_block(noisy);
    arm_watchdog(4 * SOFT_BEATS, "load before the first core reset");
    wait (soft_beat >= 500);
    drop_core_reset(0.37);
    raise_core_reset(7, 0.61);
    check_abort("core reset during a load", 0);

    wait_blocks_loaded(1, 4 * SOFT_BEATS, "load after the first core reset");
    arm_watchdog(8000, "decode before the second core reset");
    repeat (2500) @(posedge core_clk);
    drop_core_reset(0.2);
    raise_core_reset(3, 0.5);
    check_abort("core reset during a decode", 0);

    queue_block(clean);
    wait_blocks_loaded(2, 4 * SOFT_BEATS, "load after the second core reset");
    arm_watchdog(CYCLE_LIMIT, "unload before the third core reset");
    wait (hard_beat >= 300);
    drop_core_reset(0.5);
    raise_core_reset(20, 0.05);
    check_abort("core reset during an unload", 0);

    reg_write(ADDRESS_CONFIG, 32'h1);
    drop_core_reset(0.7);
    raise_core_reset(2, 0.3);
    check_abort("core reset during a configuration handshake", 0);
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h1, "CONFIG after the core resets");

    // Pulses of about one core cycle, each at a later phase of the status handshake that the one before started.
    for (int pulse = 0; pulse < 16; pulse++) begin
      repeat (pulse) @(posedge core_clk);
      drop_core_reset(0.3);
      raise_core_reset(1, 0.2);
    end
    check_abort("short core reset pulses", 0);
    wait_config_synced();

    // The block after the resets is decoded in full. A core reset right behind its last hard beat may report
    // it by ABORT alone, and DONE and the counters must then agree.
    queue_block(noisy);
    wait_blocks_done(1, CYCLE_LIMIT, "block after the core resets");
    drop_core_reset_now(0.3);
    raise_core_reset(4, 0.2);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "ABORT of a block ended by a core reset");
    repeat (40) @(posedge fabric_clk);
    reg_read(ADDRESS_IRQ_STATUS, value);
    if ((value & DONE) == 0) begin
      $display("the block ended by a core reset was reported by ABORT alone");
      expected_block_count--;
      if (!last_passed) expected_fail_count--;
    end
    reg_expect(ADDRESS_STATUS, ABORTED | BUSY, ABORTED, "STATUS after a block ended by a core reset");
    reg_expect(ADDRESS_BLOCK_COUNT, 32'hFFFFFFFF, expected_block_count, "BLOCK_COUNT after a block ended by a core reset");
    reg_expect(ADDRESS_FAIL_COUNT, 32'hFFFFFFFF, expected_fail_count, "FAIL_COUNT after a block ended by a core reset");
  endtask

  // Fabric resets alone, first around single AHB-Lite accesses with no block loaded, then while a block decodes
  // and while it unloads: a write and a read whose data phases meet a reset, a read in the first cycle after a
  // reset, and a read started during a reset. The block keeps the configuration that it sampled, and its DONE is
  // taken once the last reset has ended.
  task automatic run_fabric_reset();
    int noisy;
    logic [31:0] value;
    bit completed;
    load_result(NOISY, 1, noisy);
    power_on(1'b0, 0);
    ahb_reset_accesses();
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_IRQ_ENABLE, DONE | ABORT);
    drop_core_reset(0.3);
    raise_core_reset(4, 0.3);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "ABORT before the fabric reset");
    expect_irq(1'b1, "ABORT pending and enabled before the fabric reset");
    restart_core("core reset before the fabric resets");
    set_config(1, DEFAULT_LLR_TABLE);

    queue_block(noisy);
    wait_blocks_loaded(1, 4 * SOFT_BEATS, "load");
    arm_watchdog(CYCLE_LIMIT, "decode");
    repeat (1500) @(posedge core_clk);
    fork
      begin
        ahb_transfer(1'b1, ADDRESS_IRQ_ENABLE, DONE, WORD, value, completed);
        if (!completed) fail("a write whose data phase met the fabric reset did not complete");
      end
      begin
        wait (master_in_data_phase);
        drop_fabric_reset_now(0.4);
        raise_fabric_reset(7, 1.9, 1'b0);
      end
    join
    check_reset_values("after a fabric reset during a write", 1'b1, DONE);
    reg_poll(ADDRESS_STATUS, SYNCING | BUSY, BUSY, 200, "STATUS once the core answered the reset configuration");

    repeat (500) @(posedge core_clk);
    reg_write(ADDRESS_CONFIG, 32'h2);
    drop_fabric_reset(1.1);
    raise_fabric_reset(3, 0.7, 1'b1);
    check_reset_values("after a fabric reset with the bus idle", 1'b1, 32'h0);

    repeat (500) @(posedge core_clk);
    reg_write(ADDRESS_CONFIG, 32'h3);
    fork
      begin
        ahb_transfer(1'b0, ADDRESS_CONFIG, '0, WORD, value, completed);
        if (!completed) fail("a read whose data phase met the fabric reset did not complete");
        else if (value != 32'h4) fail($sformatf("a read whose data phase met the fabric reset gives CONFIG %h, expected 4", value));
      end
      begin
        wait (master_in_data_phase);
        drop_fabric_reset_now(1.3);
        raise_fabric_reset(2, 0.2, 1'b0);
      end
    join
    reg_write(ADDRESS_IRQ_ENABLE, DONE);

    wait (hard_beat >= 100);
    drop_fabric_reset(1.7);
    wait (blocks_done >= 1);
    fork
      begin
        ahb_transfer(1'b0, ADDRESS_IRQ_ENABLE, '0, WORD, value, completed);
        if (!completed) fail("a read started during the fabric reset did not complete");
        else if (value != 32'h0) fail($sformatf("a read started during the fabric reset gives IRQ_ENABLE %h, expected 0", value));
      end
      raise_fabric_reset(20, 0.2, 1'b0);
    join
    reg_poll(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF, DONE, 100, "DONE of the block that finished during the fabric reset");
    reg_write(ADDRESS_IRQ_ENABLE, DONE);
    check_done("block that finished during a fabric reset", 1'b0);
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h4, "CONFIG after the last fabric reset");
  endtask

  // A core reset that the source and the sink do not see: 700 beats into a load, then 300 beats into an unload.
  // The source carries on with the next beat, and nothing may be taken until software has seen the abort,
  // returned both sides to a block boundary and written HALTED. A second core reset and a fabric reset come
  // before the restart, and one restart answers them once their ABORT has been seen.
  task automatic run_restart();
    int noisy;
    int clean;
    longint accepted;
    load_result(NOISY, 1, noisy);
    load_result(CLEAN, 1, clean);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_IRQ_ENABLE, ABORT);
    set_config(1, DEFAULT_LLR_TABLE);
    source_told = 1'b0;

    queue_block(noisy);
    arm_watchdog(4 * SOFT_BEATS, "load before the core reset");
    wait (soft_beat >= 700);
    drop_core_reset(0.37);
    accepted = soft_accepted;
    raise_core_reset(5, 0.4);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "ABORT of the core reset during a load");
    reg_expect(ADDRESS_STATUS, BUSY | ABORTED | HALTED, ABORTED | HALTED, "STATUS after the core reset during a load");
    repeat (2000) @(posedge core_clk);
    drop_core_reset(0.8);
    raise_core_reset(2, 0.1);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "ABORT of the second core reset");
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    repeat (1000) @(posedge core_clk);

    // A fabric reset before the restart clears ABORT, which the core must raise again
    drop_fabric_reset(1.4);
    raise_fabric_reset(3, 0.5, 1'b1);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "ABORT raised again after a fabric reset before the restart");
    reg_expect(ADDRESS_STATUS, BUSY | ABORTED | HALTED, ABORTED | HALTED, "STATUS after a fabric reset before the restart");
    set_config(1, DEFAULT_LLR_TABLE);
    repeat (1000) @(posedge core_clk);
    if (soft_accepted != accepted)
      fail($sformatf("%0d soft beats were taken after the core reset during a load, before the restart", soft_accepted - accepted));
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    restart_core("core resets during a load");
    wait_blocks_done(1, 2 * CYCLE_LIMIT, "block after the restart");
    check_done("block after the restart", 1'b0);

    queue_block(noisy);
    arm_watchdog(2 * CYCLE_LIMIT, "unload before the core reset");
    wait (hard_beat >= 300);
    drop_core_reset(0.52);
    accepted = soft_accepted + hard_accepted;
    raise_core_reset(3, 0.7);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "ABORT of the core reset during an unload");
    queue_block(clean);
    repeat (2000) @(posedge core_clk);
    if (soft_accepted + hard_accepted != accepted)
      fail("a beat was transferred after the core reset during an unload, before the restart");
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    restart_core("core reset during an unload");
    wait_blocks_done(2, 2 * CYCLE_LIMIT, "block after the second restart");
    check_done("block after the second restart", 1'b0);
  endtask

  // A restart that software wrote for one abort, completing just after a later abort has landed, must be ignored,
  // since the source and the sink are rewound once more when that abort is answered. The abort lands where irq
  // rises with only ABORT enabled. Its edge after a core reset moves with the phase of the two clocks, so the
  // write is aimed with the latency of the abort before and the edge that it met is measured afterwards.
  task automatic wait_abort_landed(input int rises, input string what);
    arm_watchdog(2000, what);
    wait (irq_rises >= rises);
  endtask

  task automatic check_abort_latency(input string what);
    if (irq_rise_cycle - core_rise_fabric_cycle > ABORT_EDGES)
      fail($sformatf("%s: ABORT was set %0d fabric_clk edges after core_rst_n rose, more than %0d", what,
                     irq_rise_cycle - core_rise_fabric_cycle, ABORT_EDGES));
  endtask

  task automatic expect_still_halted(input string what, input longint accepted);
    reg_expect(ADDRESS_STATUS, ABORTED | HALTED, ABORTED | HALTED, {what, ": STATUS after the restart that the abort overtook"});
    reg_expect(ADDRESS_IRQ_STATUS, ABORT, ABORT, {what, ": IRQ_STATUS.ABORT of the later abort"});
    repeat (300) @(posedge core_clk);
    if (soft_accepted != accepted)
      fail($sformatf("%s: %0d soft beats were taken before software answered the latest ABORT", what,
                     soft_accepted - accepted));
    if (soft_in_ready) fail({what, ": soft_in_ready is 1 before software answered the latest ABORT"});
  endtask

  // Two core resets, the second one dropped four fabric cycles after software has cleared the first ABORT.
  task automatic overtaken_restart(input int aim, inout longint latency, output longint offset);
    longint accepted;
    longint target;
    int rises;
    string what;
    what = $sformatf("restart aimed at %0d edges after the second abort", aim);
    arm_watchdog(4 * SOFT_BEATS, "load before the first core reset");
    wait (soft_beat >= 200);
    rises = irq_rises;
    drop_core_reset(0.37);
    raise_core_reset(2, 0.41);
    wait_abort_landed(rises + 1, "ABORT of the first core reset");
    check_abort_latency(what);
    if (latency == 0) latency = irq_rise_cycle - core_rise_fabric_cycle;
    reg_expect(ADDRESS_IRQ_STATUS, ABORT, ABORT, {what, ": IRQ_STATUS.ABORT of the first core reset"});
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    abort_core_traffic();
    rewind_source();

    repeat (4) @(posedge fabric_clk);
    rises = irq_rises;
    accepted = soft_accepted;
    drop_core_reset(0.29);
    raise_core_reset(2, 0.53);
    target = core_rise_fabric_cycle + latency + aim;
    wait (fabric_cycle >= target - 2);
    reg_write(ADDRESS_STATUS, HALTED);
    @(negedge fabric_clk);
    wait_abort_landed(rises + 1, "ABORT of the second core reset");
    check_abort_latency(what);
    offset = last_completion_cycle - irq_rise_cycle;
    latency = irq_rise_cycle - core_rise_fabric_cycle;
    $display("%s: the abort landed %0d fabric edges after core_rst_n rose, and the restart completed at offset %0d from it",
             what, latency, offset);
    what = $sformatf("restart %0d fabric edges after the second abort", offset);
    expect_still_halted(what, accepted);
    restart_core(what);
  endtask

  // One core reset with a fabric reset while its abort crosses. The core sends the abort again once it sees the
  // fabric reset, so a second ABORT lands a few edges after the first.
  task automatic repeated_abort(input int aim, inout longint spacing, output longint offset);
    longint accepted;
    longint first;
    int rises;
    string what;
    what = $sformatf("restart aimed at %0d edges after the repeated abort", aim);
    arm_watchdog(4 * SOFT_BEATS, "load before the core reset");
    wait (soft_beat >= 200);
    rises = irq_rises;
    drop_core_reset(0.37);
    accepted = soft_accepted;
    raise_core_reset(2, 0.41);
    wait (fabric_cycle >= core_rise_fabric_cycle + 7);
    drop_fabric_reset_now(0.6);
    raise_fabric_reset(1, 0.4, 1'b0);
    reg_write(ADDRESS_IRQ_ENABLE, ABORT);
    if (irq_rises != rises || irq) fail({what, ": the abort landed before IRQ_ENABLE was written again"});

    wait_abort_landed(rises + 1, "ABORT after the fabric reset");
    first = irq_rise_cycle;
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    abort_core_traffic();
    rewind_source();
    wait (fabric_cycle >= first + spacing + aim - 2);
    reg_write(ADDRESS_STATUS, HALTED);
    @(negedge fabric_clk);
    wait_abort_landed(rises + 2, "repeated ABORT");
    offset = last_completion_cycle - irq_rise_cycle;
    spacing = irq_rise_cycle - first;
    $display("%s: the first abort landed %0d fabric edges after core_rst_n rose, the second %0d edges later, and the restart completed at offset %0d from it",
             what, first - core_rise_fabric_cycle, spacing, offset);
    what = $sformatf("restart %0d fabric edges after the repeated abort", offset);
    expect_still_halted(what, accepted);
    set_config(1, DEFAULT_LLR_TABLE);
    restart_core(what);
  endtask

  task automatic run_late_abort();
    int noisy;
    longint latency;
    longint spacing;
    longint offset;
    bit [4:0] reached;
    bit [2:1] repeated_reached;
    load_result(NOISY, 1, noisy);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_IRQ_ENABLE, ABORT);
    set_config(1, DEFAULT_LLR_TABLE);
    source_told = 1'b0;
    queue_block(noisy);

    // Restart 0 to 4 edges after the second abort, each until reached
    latency = 0;
    reached = '0;
    for (int trial = 0; trial < 10 && reached != 5'b11111; trial++) begin
      int aim;
      aim = 0;
      while (reached[aim]) aim++;
      overtaken_restart(aim, latency, offset);
      if (offset >= 0 && offset <= 4) reached[offset] = 1'b1;
    end
    if (reached != 5'b11111) fail($sformatf("the overtaken restart did not reach every edge 0 to 4 after the abort (%b)", reached));

    // Restart 1 and 2 edges after the repeated abort
    spacing = 0;
    repeated_reached = '0;
    for (int trial = 0; trial < 6 && repeated_reached != 2'b11; trial++) begin
      repeated_abort(repeated_reached[1] ? 2 : 1, spacing, offset);
      if (offset >= 1 && offset <= 2) repeated_reached[offset] = 1'b1;
    end
    if (repeated_reached != 2'b11)
      fail($sformatf("the restart did not reach edges 1 and 2 after the repeated abort (%b)", repeated_reached));

    wait_blocks_done(1, 2 * CYCLE_LIMIT, "block after the overtaken restarts");
    reg_write(ADDRESS_IRQ_ENABLE, DONE);
    check_done("block after the overtaken restarts", 1'b0);
  endtask

  // Reset pulses that fall and rise between two rising clock edges. The registers behind a port are reset only at
  // the next edge, and no transfer may complete there.
  // The core pulse lasts from 0.65 to 0.9 of a period after an edge at which a beat would otherwise move, after
  // the bench has driven its inputs on the falling edge.
  task automatic core_pulse_after(input bit soft_side, input string what);
    forever begin
      @(posedge core_clk);
      #(0.6 * core_period_ns);
      if (soft_side ? soft_in_valid && soft_in_ready : hard_out_valid && hard_out_ready) break;
    end
    drop_core_reset_now(0.05 * core_period_ns);
    raise_core_reset(0, 0.25 * core_period_ns);
    check_abort(what, 0);
  endtask

  task automatic run_reset_pulse();
    int noisy;
    load_result(NOISY, 1, noisy);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_IRQ_ENABLE, DONE | ABORT);
    set_config(1, DEFAULT_LLR_TABLE);

    queue_block(noisy);
    arm_watchdog(4 * SOFT_BEATS, "load before the core reset pulse");
    wait (soft_beat >= 300);
    core_pulse_after(1'b1, "core reset pulse during a load");

    wait_blocks_loaded(1, 4 * SOFT_BEATS, "load after the core reset pulse");
    arm_watchdog(CYCLE_LIMIT, "unload before the core reset pulse");
    wait (hard_beat >= 100);
    core_pulse_after(1'b0, "core reset pulse during an unload");

    queue_block(noisy);
    wait_blocks_done(1, 2 * CYCLE_LIMIT, "block before the fabric reset pulse");
    reg_poll(ADDRESS_IRQ_STATUS, DONE, DONE, 100, "DONE before the fabric reset pulse");
    expect_irq(1'b1, "DONE pending and enabled before the fabric reset pulse");

    // From 0.6 to 1.9 ns after a fabric_clk edge
    drop_fabric_reset(0.6);
    raise_fabric_reset(0, 1.3, 1'b0);
    check_reset_values("after a fabric reset pulse", 1'b1, 32'h0);

    set_config(1, DEFAULT_LLR_TABLE);
    reg_write(ADDRESS_IRQ_ENABLE, DONE);
    queue_block(noisy);
    wait_blocks_done(2, 2 * CYCLE_LIMIT, "block after the fabric reset pulse");
    check_done("block after the fabric reset pulse", 1'b0);
  endtask

  // Address phase accepted during a fabric reset behind another slave's data phase, then reset pulses with no
  // fabric_clk edge inside the data phase of a write and of a read. The master samples ahb_hready just before
  // the rising edge. Each access must be performed after the reset, never answered OKAY with nothing done.
  task automatic ahb_behind_other(input bit write, input logic [31:0] address, input logic [31:0] write_data,
                                  output logic [31:0] read_data);
    ahb_drive(1'b0, NONSEQ, 1'b1, 32'h0001_0000, '0);
    if (!ahb_hready) fail("the bus is not ready for the other slave's address phase");
    @(posedge fabric_clk);
    ahb_drive(1'b1, NONSEQ, write, address, '0);
    other_data_phase = 1'b1;
    @(posedge fabric_clk);
    @(negedge fabric_clk);
    other_data_phase = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write_data;
    ahb_data_phase(address, read_data);
  endtask

  task automatic ahb_data_phase(input logic [31:0] address, output logic [31:0] read_data);
    logic ready;
    for (int edges = 0; edges < AHB_LIMIT; edges++) begin
      #(FABRIC_PERIOD_NS / 2.0 - 0.05);
      ready = ahb_hready;
      read_data = ahb_hrdata;
      @(posedge fabric_clk);
      if (ready) return;
      @(negedge fabric_clk);
    end
    fail($sformatf("AHB-Lite data phase at %h not completed in %0d fabric cycles", address, AHB_LIMIT));
  endtask

  task automatic ahb_reset_accesses();
    logic [31:0] value;
    reg_write(ADDRESS_LLR_TABLE, 32'h1234);
    drop_fabric_reset(0.6);
    repeat (2) @(posedge fabric_clk);
    fork
      ahb_behind_other(1'b1, ADDRESS_CONFIG, 32'h2, value);
      raise_fabric_reset(6, 0.3, 1'b0);
    join
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h2, "CONFIG written by an address phase taken during the fabric reset");
    wait_config_synced();

    reg_write(ADDRESS_LLR_TABLE, 32'h1234);
    drop_fabric_reset(0.2);
    @(posedge fabric_clk);
    fork
      ahb_behind_other(1'b0, ADDRESS_LLR_TABLE, '0, value);
      raise_fabric_reset(4, 0.9, 1'b0);
    join
    if (value != DEFAULT_LLR_TABLE)
      fail($sformatf("a read addressed during the fabric reset gives LLR_TABLE %h, expected the reset value", value));
    wait_config_synced();

    for (int trial = 0; trial < 4; trial++) begin
      reg_write(ADDRESS_LLR_TABLE, 32'h1234);
      ahb_drive(1'b1, NONSEQ, trial < 2, trial < 2 ? ADDRESS_CONFIG : ADDRESS_LLR_TABLE, '0);
      ahb_edge("address phase before a short fabric reset");
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_hwdata = 32'h3;
      fork
        ahb_data_phase(ADDRESS_CONFIG, value);
        begin
          #(0.1 + 0.3 * trial);
          drop_fabric_reset_now(0.0);
          raise_fabric_reset(0, 0.8 - 0.2 * trial, 1'b0);
        end
      join
      if (trial < 2)
        reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h3, $sformatf("CONFIG written in a data phase cut by reset pulse %0d", trial));
      else if (value != DEFAULT_LLR_TABLE)
        fail($sformatf("a read in a data phase cut by reset pulse %0d gives LLR_TABLE %h, expected the reset value", trial, value));
      wait_config_synced();
    end
  endtask

  // The core must hold the configuration that the registers read before a block starts: after a core reset
  // alone, and after a fabric reset alone that falls while the last beat of a load is held back.
  task automatic run_config_restore();
    int noisy1;
    int noisy4;
    load_result(NOISY, 1, noisy1);
    load_result(NOISY, 4, noisy4);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    set_config(1, DEFAULT_LLR_TABLE);

    drop_core_reset(0.45);
    raise_core_reset(6, 0.2);
    reg_poll(ADDRESS_IRQ_STATUS, ABORT, ABORT, 200, "ABORT of the core reset while idle");
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    restart_core("core reset while idle");
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h1, "CONFIG after the core reset");
    queue_block(noisy1);
    wait_blocks_done(1, 2 * CYCLE_LIMIT, "block after the core reset");
    check_done("block after the core reset", 1'b0);

    soft_hold_at = SOFT_BEATS - 1;
    queue_block(noisy4);
    arm_watchdog(4 * SOFT_BEATS, "load up to its last beat");
    wait (soft_beat == SOFT_BEATS - 1 && !soft_in_valid);
    repeat (20) @(posedge core_clk);
    fork
      begin
        drop_fabric_reset(0.9);
        raise_fabric_reset(3, 0.4, 1'b1);
      end
      begin
        @(negedge fabric_rst_n);
        repeat (4) @(posedge core_clk);
        soft_hold_at = -1;
      end
    join
    wait_blocks_done(2, 2 * CYCLE_LIMIT, "block loaded across the fabric reset");
    check_done("block loaded across the fabric reset", 1'b0);
  endtask

  // Configuration writes torn by fabric resets at several points of their handshake. The core must then hold
  // the reset configuration, so the block decodes at four rounds with the reset table. The block is the
  // uncorrectable one, whose decisions follow every message of the four rounds.
  task automatic run_config_reset();
    int heavy;
    int table_case;
    load_result(HEAVY, 4, heavy);
    load_result(TABLE, 4, table_case);
    soft_hold_at = SOFT_BEATS - 36;
    timing_checked = 1'b0;
    queue_block(heavy);
    power_on(1'b1, 120);
    if (soft_accepted_at_release != 0)
      fail($sformatf("%0d soft beats were taken before the fabric sent a configuration", soft_accepted_at_release));

    // Resets of three cycles, then pulses of 1 ns that hold no fabric_clk edge.
    for (int trial = 0; trial < 12; trial++) begin
      reg_write(ADDRESS_CONFIG, 32'h1);
      reg_write(ADDRESS_LLR_TABLE, model_table(table_case));
      repeat (trial % 8) @(posedge fabric_clk);
      drop_fabric_reset(0.3 * (trial % 4) + 0.1);
      if (trial < 8) raise_fabric_reset(3, 0.6, 1'b1);
      else raise_fabric_reset(0, 1.0, 1'b1);
      reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h4, $sformatf("CONFIG after fabric reset %0d", trial));
      reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, DEFAULT_LLR_TABLE, $sformatf("LLR_TABLE after fabric reset %0d", trial));
      wait_config_synced();
    end
    if (soft_beat > SOFT_BEATS - 36 || blocks_loaded != 0) fail("the load ran past its pause");
    soft_hold_at = -1;
    wait_blocks_done(1, 2 * CYCLE_LIMIT, "block after the torn configuration writes");
    reg_write(ADDRESS_IRQ_ENABLE, DONE);
    check_done("block after the torn configuration writes", 1'b0);
  endtask

  // Long gaps on the soft input and long stretches of hard_out_ready low. The second block loads in full while
  // the first one's unload is stopped.
  task automatic run_backpressure();
    int noisy;
    int clean;
    load_result(NOISY, 1, noisy);
    load_result(CLEAN, 1, clean);
    timing_checked = 1'b0;
    soft_gaps = 1;
    hard_backpressure = 1'b1;
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    set_config(1, DEFAULT_LLR_TABLE);
    queue_block(noisy);
    queue_block(clean);

    // The next block loads in full while the unload stands still, and its first pass waits for the unload.
    arm_watchdog(2 * CYCLE_LIMIT, "first unload");
    wait (hard_beat >= 5);
    hard_hold_low = 4 * CYCLE_LIMIT;
    wait_blocks_loaded(2, 3 * CYCLE_LIMIT, "second load during a stopped unload");
    repeat (500) @(posedge core_clk);
    reg_poll(ADDRESS_STATUS, BUSY, BUSY, 100, "STATUS.BUSY with a block waiting for the unload");
    if (blocks_done != 0) fail("the first block finished while its unload was stopped");
    hard_hold_low = 0;
    wait_blocks_done(1, 3 * CYCLE_LIMIT, "first block under backpressure");
    check_done("first block under backpressure", 1'b1);
    hard_backpressure = 1'b0;
    wait_blocks_done(2, 3 * CYCLE_LIMIT, "second block under backpressure");
    check_done("second block under backpressure", 1'b0);
    $display("hard-output cycles held by backpressure: %0d", hard_stalls);
  endtask

  // One round on a noisy block decoded with another LLR table, then on the block whose decision differs from
  // its saturated extrinsic, then on a block that fails only partition 0's column checks. Configuration writes meet
  // each other and a running block.
  task automatic run_rounds1();
    int table_case;
    int decision;
    int erased;
    load_result(TABLE, 1, table_case);
    load_result(DECISION, 1, decision);
    build_erased_result(decision, erased);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_CONFIG, 32'h3);
    reg_write(ADDRESS_CONFIG, 32'h1);
    reg_write(ADDRESS_LLR_TABLE, DEFAULT_LLR_TABLE);
    reg_write(ADDRESS_LLR_TABLE, model_table(table_case));
    wait_config_synced();
    queue_block(table_case);
    wait_blocks_loaded(1, 4 * SOFT_BEATS, "load with another LLR table");
    repeat (200) @(posedge core_clk);
    reg_write(ADDRESS_CONFIG, 32'h2);
    reg_write(ADDRESS_LLR_TABLE, DEFAULT_LLR_TABLE);
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h2, "CONFIG written during a decode");
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, DEFAULT_LLR_TABLE, "LLR_TABLE written during a decode");
    wait_config_synced();
    program_for(decision);
    queue_block(decision);
    wait_blocks_done(1, CYCLE_LIMIT, "block with another LLR table");
    check_done("block with another LLR table", 1'b1);

    // The decision block passes and the next one fails in partition 0 alone, so a column flag of partition 0
    // that keeps an old value shows in PASSED and FAIL_COUNT whichever value it holds.
    wait_blocks_loaded(2, CYCLE_LIMIT, "load of the decision block");
    repeat (40) @(posedge core_clk);
    program_for(erased);
    queue_block(erased);
    wait_blocks_done(2, CYCLE_LIMIT, "decision block");
    check_done("decision block", 1'b1);
    wait_blocks_done(3, 2 * CYCLE_LIMIT, "block failing in partition 0 alone");
    check_done("block failing in partition 0 alone", 1'b0);
  endtask

  task automatic check_config_write(input logic [31:0] value, input logic [31:0] expected);
    reg_write(ADDRESS_CONFIG, value);
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, expected, $sformatf("CONFIG after a write of %h", value));
  endtask

  task automatic check_read_only(input logic [31:0] address, input logic [31:0] mask, input string what);
    logic [31:0] original;
    reg_read(address, original);
    reg_write(address, ~original);
    reg_expect(address, mask, original, {what, " after a write"});
  endtask

  // SYNCING is 1 from the fabric_clk edge that completes a write of CONFIG or LLR_TABLE, also one that changes no
  // value, and falls within 12 fabric_clk cycles of that edge when no other configuration message crosses. Each
  // case starts with no configuration on its way, and the value written is the one that the register holds.
  task automatic check_syncing(input logic [31:0] address, input string name);
    logic [31:0] held;
    logic [31:0] status;
    longint written;
    wait_config_synced();
    reg_read(address, held);
    reg_write(address, held);
    written = fabric_cycle;
    reg_read(ADDRESS_STATUS, status);
    if ((status & SYNCING) == 0)
      fail($sformatf("STATUS.SYNCING reads 0 in the transfer right after a write of %s", name));
    while ((status & SYNCING) != 0) begin
      if (fabric_cycle - written > 12) begin
        fail($sformatf("STATUS.SYNCING still reads 1 %0d fabric cycles after a write of %s", fabric_cycle - written,
                       name));
        break;
      end
      reg_read(ADDRESS_STATUS, status);
    end

    // a read of STATUS whose address phase is the write's data phase
    wait_config_synced();
    ahb_drive(1'b1, NONSEQ, 1'b1, address, 32'h0);
    ahb_edge({"write of ", name, " before a pipelined read of STATUS"});
    ahb_drive(1'b1, NONSEQ, 1'b0, ADDRESS_STATUS, held);
    ahb_edge({"write of ", name, " before a pipelined read of STATUS"});
    ahb_drive(1'b0, IDLE, 1'b0, ADDRESS_STATUS, 32'h0);
    if ((ahb_hrdata & SYNCING) == 0)
      fail($sformatf("a read of STATUS right behind a write of %s gives %h, SYNCING 0", name, ahb_hrdata));
    ahb_edge("pipelined read of STATUS");
  endtask

  // Register access rules, the interrupt and the counters, with a noisy block that one round leaves uncorrected,
  // so it counts as failed.
  task automatic run_registers();
    int failing;
    logic [31:0] value;
    bit completed;
    load_result(NOISY, 1, failing);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    check_reset_values("after power-on", 1'b0, 32'h0);

    check_read_only(ADDRESS_ID, 32'hFFFFFFFF, "ID");
    check_read_only(ADDRESS_STATUS, ~(BUSY | SYNCING), "STATUS");
    check_read_only(ADDRESS_BLOCK_COUNT, 32'hFFFFFFFF, "BLOCK_COUNT");
    check_read_only(ADDRESS_FAIL_COUNT, 32'hFFFFFFFF, "FAIL_COUNT");
    reg_write(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF, 32'h0, "IRQ_STATUS after a write of ones");
    check_syncing(ADDRESS_CONFIG, "CONFIG");
    check_syncing(ADDRESS_LLR_TABLE, "LLR_TABLE");

    check_config_write(32'h1, 32'h1);
    check_config_write(32'h0, 32'h1);
    check_config_write(32'h3, 32'h3);
    check_config_write(32'h5, 32'h3);
    check_config_write(32'h7, 32'h3);
    check_config_write(32'h6, 32'h3);
    check_config_write(32'hFFFFFFFA, 32'h2);
    check_config_write(32'h4, 32'h4);
    reg_write(ADDRESS_LLR_TABLE, 32'hFFFF1234);
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, 32'h1234, "LLR_TABLE keeps bits 15:0");
    reg_write(32'hABCDE0E8, 32'h00005678);
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, 32'h5678, "LLR_TABLE written through an alias address");
    reg_expect(32'h7FFFFFE8, 32'hFFFFFFFF, 32'h5678, "LLR_TABLE read through an alias address");
    ahb_transfer(1'b1, ADDRESS_LLR_TABLE, 32'h0000ABCD, 3'd0, value, completed);
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, 32'hABCD, "LLR_TABLE after a byte write, all lanes written");

    // transfers with hsel low and an IDLE transfer are ignored
    ahb_drive(1'b0, NONSEQ, 1'b1, ADDRESS_LLR_TABLE, 32'h0);
    ahb_edge("unselected write");
    ahb_drive(1'b1, IDLE, 1'b1, ADDRESS_LLR_TABLE, 32'h1111);
    ahb_edge("unselected write");
    ahb_drive(1'b0, IDLE, 1'b0, ADDRESS_LLR_TABLE, 32'h2222);
    ahb_edge("IDLE transfer");
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, 32'hABCD, "LLR_TABLE after transfers with hsel low and htrans IDLE");

    // an incrementing burst with a BUSY cycle, which is ignored
    ahb_hburst = 3'b001;
    ahb_drive(1'b1, NONSEQ, 1'b1, ADDRESS_CONFIG, 32'h0);
    ahb_edge("burst write of CONFIG");
    ahb_drive(1'b1, BUSY_TRANSFER, 1'b1, ADDRESS_LLR_TABLE, 32'h2);
    ahb_edge("BUSY transfer");
    ahb_drive(1'b1, SEQ, 1'b1, ADDRESS_LLR_TABLE, 32'h3333);
    ahb_edge("SEQ write of LLR_TABLE");
    ahb_drive(1'b0, IDLE, 1'b0, ADDRESS_LLR_TABLE, 32'h5A5A);
    ahb_edge("SEQ write of LLR_TABLE");
    ahb_hburst = 3'b000;
    reg_expect(ADDRESS_CONFIG, 32'hFFFFFFFF, 32'h2, "CONFIG written by a NONSEQ transfer of a burst");
    reg_expect(ADDRESS_LLR_TABLE, 32'hFFFFFFFF, 32'h5A5A, "LLR_TABLE written by a SEQ transfer after a BUSY cycle");

    // a read right behind a write of the same register
    ahb_drive(1'b1, NONSEQ, 1'b1, ADDRESS_LLR_TABLE, 32'h0);
    ahb_edge("pipelined write");
    ahb_drive(1'b1, NONSEQ, 1'b0, ADDRESS_LLR_TABLE, DEFAULT_LLR_TABLE);
    ahb_edge("pipelined write");
    ahb_drive(1'b0, IDLE, 1'b0, ADDRESS_LLR_TABLE, 32'h0);
    if (ahb_hrdata != DEFAULT_LLR_TABLE)
      fail($sformatf("a read right behind a write of LLR_TABLE gives %h, expected %h", ahb_hrdata, DEFAULT_LLR_TABLE));
    ahb_edge("pipelined read");

    reg_write(ADDRESS_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(ADDRESS_IRQ_ENABLE, 32'hFFFFFFFF, 32'h3, "IRQ_ENABLE keeps bits 1:0");
    expect_irq(1'b0, "nothing pending");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
    program_for(failing);

    queue_block(failing);
    wait_blocks_loaded(1, 4 * SOFT_BEATS, "failing load");
    reg_poll(ADDRESS_STATUS, BUSY, BUSY, 100, "STATUS.BUSY during a decode");
    wait_blocks_done(1, 2 * CYCLE_LIMIT, "failing block");
    reg_poll(ADDRESS_IRQ_STATUS, DONE, DONE, 100, "DONE of the failing block");
    expect_irq(1'b0, "DONE pending and disabled");
    reg_write(ADDRESS_IRQ_ENABLE, ABORT);
    expect_irq(1'b0, "DONE pending and only ABORT enabled");
    reg_write(ADDRESS_IRQ_ENABLE, DONE);
    expect_irq(1'b1, "DONE pending and enabled");
    reg_write(ADDRESS_IRQ_STATUS, ABORT);
    reg_expect(ADDRESS_IRQ_STATUS, DONE | ABORT, DONE, "IRQ_STATUS after a write of 1 to ABORT alone");
    reg_write(ADDRESS_IRQ_STATUS, 32'h0);
    reg_expect(ADDRESS_IRQ_STATUS, DONE | ABORT, DONE, "IRQ_STATUS after a write of 0");
    if (expected_pass(failing)) fail("the failing block is expected to fail its checks, but the model passed it");
    check_done("failing block", 1'b0);
  endtask

  // Started with every flop of the design at a random value, which the run's plusargs ask of the simulator.
  // Flops behind a closed clock gate see no edge during a reset, so they keep what they held. The first block
  // shows the state after power-on, the second one a core reset in the last column pass. 7,330 cycles after the
  // load the lanes are between two final writes of a column group, with its check parities half added and their
  // clock gate closed. One round corrects the block, although a column check of the last iteration reads odd
  // parity and its own update corrects the sign. The decisions that leave satisfy every check, so it must pass.
  task automatic run_gated_reset();
    int corrected;
    load_result(SYNDROME, 1, corrected);
    power_on(1'b0, 0);
    reg_write(ADDRESS_IRQ_STATUS, DONE | ABORT);
    reg_write(ADDRESS_IRQ_ENABLE, DONE | ABORT);
    program_for(corrected);
    queue_block(corrected);
    wait_blocks_done(1, 2 * CYCLE_LIMIT, "first block after a random power-on state");
    if (!expected_pass(corrected)) fail("the model fails a block whose decisions satisfy every check");
    check_done("first block after a random power-on state", 1'b0);

    queue_block(corrected);
    wait_blocks_loaded(2, 4 * SOFT_BEATS, "load before the core reset");
    arm_watchdog(CYCLE_LIMIT, "last column pass before the core reset");
    repeat (7330) @(posedge core_clk);
    drop_core_reset(0.4);
    raise_core_reset(4, 0.3);
    check_abort("core reset in the last column pass", 1);
    wait_config_synced();
    queue_block(corrected);
    wait_blocks_done(2, 2 * CYCLE_LIMIT, "block after a core reset in the last column pass");
    check_done("block after a core reset in the last column pass", 1'b0);
  endtask

endmodule
