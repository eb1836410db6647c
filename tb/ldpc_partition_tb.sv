`timescale 1ns/1ps

module ldpc_partition_tb;

  import ldpc_code_pkg::COLUMN_CHECK_ROW;

  localparam int SOFT_BEATS = 1536;
  localparam int HARD_BEATS = 768;
  localparam int WORDS = 3072;
  localparam int PASS_WORDS = 768;
  localparam int FETCH_LATENCY = 4;
  localparam int PASS_LIMIT = 8000;
  localparam logic [255:0] UNLOADED = {8{32'h1F2E3D4C}};
  localparam logic [15:0] LLR_TABLE = 16'h97E2;
  localparam int NOISY = 0;
  localparam int SYNDROME = 1;
  localparam int PATTERN = 2;

  // CLOCK, RESET AND PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic ctl_start = 1'b0;
  logic ctl_column = 1'b0;
  logic ctl_first = 1'b0;
  logic ctl_last = 1'b0;
  logic [1:0] ctl_index = 2'd0;
  logic [15:0] ctl_llr_table = LLR_TABLE;
  wire status_busy;
  wire status_done;
  wire status_check_ok;

  wire fetch_valid;
  wire [5:0] fetch_row;
  wire [5:0] fetch_segment;
  logic prior_valid = 1'b0;
  logic [127:0] prior_soft = '0;
  logic [255:0] prior_extrinsic = '0;

  wire result_valid;
  wire [5:0] result_row;
  wire [5:0] result_segment;
  wire [255:0] result_data;

  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  ldpc_partition dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctl_start(ctl_start),
    .ctl_column(ctl_column),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .ctl_index(ctl_index),
    .ctl_llr_table(ctl_llr_table),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_check_ok(status_check_ok),
    .fetch_valid(fetch_valid),
    .fetch_row(fetch_row),
    .fetch_segment(fetch_segment),
    .prior_valid(prior_valid),
    .prior_soft(prior_soft),
    .prior_extrinsic(prior_extrinsic),
    .result_valid(result_valid),
    .result_row(result_row),
    .result_segment(result_segment),
    .result_data(result_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  real core_period_ns = 1.111;
  longint core_cycle = 0;
  int error_count = 0;
  string first_error = "";
  string pass_name = "power-on";
  bit pass_column = 1'b0;
  bit pass_first = 1'b0;
  bit pass_last = 1'b0;
  int pass_block = NOISY;
  logic [255:0] result_before = '0;
  logic [1:0] reset_history = 2'b00;

  // VECTORS
  logic [255:0] soft_image [2 * SOFT_BEATS];
  logic [255:0] incoming_image [WORDS];
  logic [255:0] expected_image [WORDS];
  logic [255:0] hard_image [HARD_BEATS];
  logic [63:0] decided [WORDS];
  bit result_seen [WORDS];
  int results = 0;
  int wrong_words = 0;
  int wrong_values = 0;

  // A block of zeros in which one column codeword, at bit odd_lane of segment odd_segment, holds the rows of odd_word
  int odd_segment = 0;
  int odd_lane = 0;
  logic [63:0] odd_word = '0;

  // Requests in the order of the edges that sampled them
  logic request_valid [$];
  logic [5:0] request_row [$];
  logic [5:0] request_segment [$];

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 20) $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic read_words(input string path, input bit incoming);
    logic [255:0] words [WORDS];
    for (int word = 0; word < WORDS; word++) words[word] = UNLOADED;
    $readmemh(path, words);
    for (int word = 0; word < WORDS; word++)
      if (words[word] == UNLOADED) begin
        fail($sformatf("%s has no word %0d", path, word));
        finish_run();
      end
    if (incoming) incoming_image = words;
    else expected_image = words;
  endtask

  task automatic read_hard(input string path);
    for (int beat = 0; beat < HARD_BEATS; beat++) hard_image[beat] = UNLOADED;
    $readmemh(path, hard_image);
    if (hard_image[HARD_BEATS - 1] == UNLOADED) begin
      fail({path, " is short"});
      finish_run();
    end
  endtask

  function automatic logic [63:0] pattern_word(input int row, input int segment);
    return segment == odd_segment ? 64'(odd_word[row]) << odd_lane : 64'd0;
  endfunction

  // Rows of a column codeword whose only odd check is the given one, from the check rows brought to echelon form
  function automatic logic [63:0] odd_check_rows(input int check);
    logic [63:0] rows [24];
    logic [23:0] sums [24];
    int pivot [24];
    int rank;
    int found;
    logic [63:0] word;
    for (int row_check = 0; row_check < 24; row_check++) begin
      rows[row_check] = '0;
      for (int edge_index = 0; edge_index < 8; edge_index++)
        rows[row_check][COLUMN_CHECK_ROW[row_check][edge_index]] = 1'b1;
      sums[row_check] = 24'(1) << row_check;
    end
    rank = 0;
    for (int column = 0; column < 64 && rank < 24; column++) begin
      found = -1;
      for (int candidate = rank; candidate < 24; candidate++)
        if (found < 0 && rows[candidate][column]) found = candidate;
      if (found < 0) continue;
      {rows[rank], rows[found]} = {rows[found], rows[rank]};
      {sums[rank], sums[found]} = {sums[found], sums[rank]};
      for (int other = 0; other < 24; other++)
        if (other != rank && rows[other][column]) begin
          rows[other] ^= rows[rank];
          sums[other] ^= sums[rank];
        end
      pivot[rank] = column;
      rank++;
    end
    word = '0;
    for (int index = 0; index < rank; index++)
      if (sums[index][check]) word[pivot[index]] = 1'b1;
    return word;
  endfunction

  function automatic logic [23:0] check_parities(input logic [63:0] word);
    logic [23:0] parities;
    for (int check = 0; check < 24; check++) begin
      parities[check] = 1'b0;
      for (int edge_index = 0; edge_index < 8; edge_index++)
        parities[check] ^= word[COLUMN_CHECK_ROW[check][edge_index]];
    end
    return parities;
  endfunction

  // A word of the partition's codewords: rows 4k + p in a row pass, segments 4g + p in a column pass
  function automatic bit ours(input logic [5:0] row, input logic [5:0] segment);
    return segment < 6'd48 && (pass_column ? segment[1:0] == ctl_index : row[1:0] == ctl_index);
  endfunction

  // CLOCK
  initial begin : clock
    real high;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // FETCH AND RESULT PORTS
  // A request sampled at edge t is answered between edges t + 3 and t + 4, as the crossbar does.
  always @(posedge core_clk) begin
    core_cycle++;
    request_valid.push_back(core_rst_n && fetch_valid);
    request_row.push_back(fetch_row);
    request_segment.push_back(fetch_segment);
    if (request_valid.size() > FETCH_LATENCY) begin
      void'(request_valid.pop_front());
      void'(request_row.pop_front());
      void'(request_segment.pop_front());
    end
    if (core_rst_n && fetch_valid && !ours(fetch_row, fetch_segment))
      fail($sformatf("%s: fetch of row %0d, segment %0d is not a word of the partition", pass_name, fetch_row,
                     fetch_segment));
    if (core_rst_n && result_valid) check_result();

    // result_data moves only with a result word. A capture already under way may land at the first edge of a
    // core reset, never at a later one.
    if (core_cycle > 2 && !result_valid && result_data != result_before && reset_history != 2'b01)
      fail($sformatf("%s: result_data changed with result_valid at 0", pass_name));
    result_before = result_data;
    reset_history = {reset_history[0], !core_rst_n};
  end

  always @(negedge core_clk) begin
    int row;
    int segment;
    prior_valid = 1'b0;
    prior_soft = {4{$urandom}};
    prior_extrinsic = {8{$urandom}};
    if (request_valid.size() == FETCH_LATENCY && request_valid[0]) begin
      row = request_row[0];
      segment = request_segment[0];
      prior_valid = 1'b1;
      if (pass_block == PATTERN) begin
        for (int position = 0; position < 64; position++)
          prior_soft[2 * position +: 2] = {1'b1, pattern_word(row, segment)[position]};
        prior_extrinsic = '0;
      end else begin
        prior_soft = soft_image[pass_block * SOFT_BEATS + 24 * row + segment / 2][128 * (segment % 2) +: 128];
        if (!pass_first) prior_extrinsic = incoming_image[48 * row + segment];
      end
    end
  end

  task automatic check_result();
    int word;
    logic [255:0] expected;
    int first;
    if (!ours(result_row, result_segment)) begin
      fail($sformatf("%s: result for row %0d, segment %0d is not a word of the partition", pass_name, result_row,
                     result_segment));
      return;
    end
    word = 48 * result_row + result_segment;
    if (result_seen[word]) fail($sformatf("%s: second result for row %0d, segment %0d", pass_name, result_row,
                                          result_segment));
    result_seen[word] = 1'b1;
    results++;
    if (pass_last && pass_block == PATTERN) begin
      expected = {192'd0, pattern_word(result_row, result_segment)};
      decided[word] = result_data[63:0];
    end else if (pass_last) begin
      expected = {192'd0, hard_image[12 * result_row + result_segment / 4][64 * (result_segment % 4) +: 64]};
      decided[word] = result_data[63:0];
    end else begin
      expected = expected_image[word];
    end
    if (result_data != expected) begin
      first = -1;
      for (int position = 0; position < 64; position++)
        if (pass_last ? result_data[position] != expected[position] || result_data[64 + position] != 1'b0
                      : result_data[4 * position +: 4] != expected[4 * position +: 4]) begin
          wrong_values++;
          if (first < 0) first = position;
        end
      wrong_words++;
      fail($sformatf("%s: row %0d, segment %0d, position %0d: %h, model %h", pass_name, result_row, result_segment,
                     first, pass_last ? result_data[first] : result_data[4 * first +: 4],
                     pass_last ? expected[first] : expected[4 * first +: 4]));
    end
  endtask

  // Whether the decisions of the partition's column codewords satisfy every column check
  function automatic bit columns_satisfied();
    logic [63:0] parity;
    for (int segment = ctl_index; segment < 48; segment += 4)
      for (int check = 0; check < 24; check++) begin
        parity = '0;
        for (int edge_index = 0; edge_index < 8; edge_index++)
          parity ^= decided[48 * COLUMN_CHECK_ROW[check][edge_index] + segment];
        if (parity != '0) return 1'b0;
      end
    return 1'b1;
  endfunction

  // PASSES
  // A first row pass drives random extrinsics, which ctl_first must turn into zeros. ctl_first and ctl_last change
  // after the start pulse, since they are sampled with it. The flag that does not apply to a pass is driven high,
  // and the pass must ignore it.
  task automatic start_pass(input string name, input int block, input bit column, input bit first, input bit last);
    @(negedge core_clk);
    pass_name = name;
    pass_block = block;
    pass_column = column;
    pass_first = first;
    pass_last = last;
    results = 0;
    wrong_words = 0;
    wrong_values = 0;
    for (int word = 0; word < WORDS; word++) result_seen[word] = 1'b0;
    if (status_busy) fail($sformatf("%s: status_busy is 1 before the pass starts", name));
    ctl_start = 1'b1;
    ctl_column = column;
    ctl_first = column ? 1'b1 : first;
    ctl_last = column ? last : 1'b1;
    @(negedge core_clk);
    ctl_start = 1'b0;
    ctl_first = $urandom_range(1);
    ctl_last = $urandom_range(1);
  endtask

  task automatic run_pass(input string name, input int block, input bit column, input bit first, input bit last);
    longint start;
    bit expected_ok;
    start_pass(name, block, column, first, last);
    start = core_cycle;
    while (!status_done) begin
      @(negedge core_clk);
      if (core_cycle - start > PASS_LIMIT) begin
        fail($sformatf("%s: no done pulse in %0d cycles", name, PASS_LIMIT));
        finish_run();
      end
    end
    expected_ok = last && columns_satisfied();
    $display("%s: %0d result words in %0d cycles, %0d words and %0d values unlike the model, status_check_ok %b",
             name, results, core_cycle - start, wrong_words, wrong_values, status_check_ok);
    if (results != PASS_WORDS) fail($sformatf("%s: %0d result words, expected %0d", name, results, PASS_WORDS));
    if (status_check_ok != expected_ok)
      fail($sformatf("%s: status_check_ok is %b, expected %b", name, status_check_ok, expected_ok));
    if (block == SYNDROME && last && !expected_ok)
      fail($sformatf("%s: the model's decisions do not satisfy every column check", name));
    if (block == PATTERN && expected_ok)
      fail($sformatf("%s: the decisions satisfy every column check", name));
    repeat (3) @(negedge core_clk);
  endtask

  // A core reset while result words leave. The words before it are checked as in a whole pass, and the
  // partition must be idle once the reset has ended.
  task automatic cut_pass(input string name, input int block, input bit column, input bit first, input bit last,
                          input int words);
    longint start;
    start_pass(name, block, column, first, last);
    start = core_cycle;
    while (results < words) begin
      @(negedge core_clk);
      if (core_cycle - start > PASS_LIMIT) begin
        fail($sformatf("%s: %0d result words in %0d cycles", name, results, PASS_LIMIT));
        finish_run();
      end
    end
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (status_busy || status_done || fetch_valid || result_valid)
      fail($sformatf("%s: busy %b, done %b, fetch_valid %b, result_valid %b after the core reset", name, status_busy,
                     status_done, fetch_valid, result_valid));
    $display("%s: core reset after %0d result words", name, results);
    repeat (3) @(negedge core_clk);
  endtask

  // A last column pass whose decisions fail the given check in one codeword alone. Every other codeword is zero.
  // Priors of +7 and -7 with no extrinsic leave every decision as it was read.
  task automatic run_odd_check(input int segment, input int lane, input int check);
    odd_segment = segment;
    odd_lane = lane;
    odd_word = odd_check_rows(check);
    if (check_parities(odd_word) != 24'(1) << check)
      fail($sformatf("rows %h fail checks %h, not check %0d alone", odd_word, check_parities(odd_word), check));
    run_pass($sformatf("last column pass with check %0d odd in bit %0d of segment %0d", check, lane, segment), PATTERN,
             1'b1, 1'b0, 1'b1);
  endtask

  // RUNS
  // Partition 0 alone, every result word against the model: the noisy block's row pass 1, column pass 1 and row
  // pass 2, its column pass 1 again as the last pass, and the syndrome block's last column pass. 47 of the 48
  // segments have three different layer shifts, so a bit's three final row messages come from three lanes. Row
  // pass 1 is first cut by a core reset in the middle of its third codeword's results.
  task automatic run_model_passes();
    for (int beat = 0; beat < 2 * SOFT_BEATS; beat++) soft_image[beat] = UNLOADED;
    $readmemh("tests/cases/noisy.soft.hex", soft_image, 0, SOFT_BEATS - 1);
    $readmemh("tests/cases/syndrome.soft.hex", soft_image, SOFT_BEATS, 2 * SOFT_BEATS - 1);
    if (soft_image[SOFT_BEATS - 1] == UNLOADED || soft_image[2 * SOFT_BEATS - 1] == UNLOADED)
      fail("a soft-input file is short");

    read_words("tests/cases/noisy.row1.hex", 1'b0);
    cut_pass("noisy row pass 1 cut by a core reset", NOISY, 1'b0, 1'b1, 1'b0, 100);
    run_pass("noisy row pass 1", NOISY, 1'b0, 1'b1, 1'b0);
    read_words("tests/cases/noisy.row1.hex", 1'b1);
    read_words("tests/cases/noisy.column1.hex", 1'b0);
    run_pass("noisy column pass 1", NOISY, 1'b1, 1'b0, 1'b0);
    read_words("tests/cases/noisy.column1.hex", 1'b1);
    read_words("tests/cases/noisy.row2.hex", 1'b0);
    run_pass("noisy row pass 2", NOISY, 1'b0, 1'b0, 1'b0);
    read_words("tests/cases/noisy.row1.hex", 1'b1);
    read_hard("tests/cases/noisy.r1.hard.hex");
    run_pass("noisy column pass 1 as the last", NOISY, 1'b1, 1'b0, 1'b1);
    read_words("tests/cases/syndrome.row1.hex", 1'b1);
    read_hard("tests/cases/syndrome.r1.hard.hex");
    run_pass("syndrome column pass 1 as the last", SYNDROME, 1'b1, 1'b0, 1'b1);
  endtask

  // The flag must see a single odd check, whichever lane and check it falls on, and a pass can show only one.
  // Check c is made odd in lane 23c + 12 (mod 64), a different lane for each check.
  task automatic run_check_flag();
    for (int check = 0; check < 24; check++) run_odd_check(4 * (check % 12), (23 * check + 12) % 64, check);
  endtask

  initial begin : scenario
    string test_name;
    int seed;
    test_name = "";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    case (test_name)
      "": run_model_passes();
      "check_flag": run_check_flag();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
