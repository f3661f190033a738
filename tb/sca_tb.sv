// Inhassoro-SCA top-level testbench

module sca_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 64;
  localparam int NODES = 85;
  localparam int EXPECT_BITS = 8 + 32 * NODES;

  localparam real ENC_PERIOD = 1.25;
  localparam real ENC_OFFSET = 0.337;
  localparam real RESET_MIN_NS = 8.0 * ENC_PERIOD;

  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int RESET_ACTED_CYCLES = 4;
  localparam int CORE_RESET_SEEN_AT_DEC = 12;
  localparam int RESET_EXEMPT_ENC_CYCLES = 4;
  localparam int READY_AFTER_RESET = 100;
  localparam int STALL_LIMIT = 3000;
  localparam longint unsigned QUIET_CYCLES = 600;
  localparam longint unsigned DRAIN_LIMIT = 20000;
  localparam int ENC_READY_AFTER_RESET = 4;

  localparam int LATENCY_TARGET = 340;
  localparam int CYCLES_PER_CTU_TARGET = 400;

  localparam logic [7:0] OP_BEAT = 8'h00;
  localparam logic [7:0] OP_IDLE = 8'h01;
  localparam logic [7:0] OP_CORE_RESET = 8'h02;
  localparam logic [7:0] OP_ENC_RESET = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_END = 8'hFF;

  // Entries that $readmemh leaves alone keep these codes, which no case file uses
  localparam logic [7:0] OP_UNLOADED = 8'hEE;
  localparam logic [7:0] FLAGS_UNLOADED = 8'hEE;

  // Design ports
  logic core_clk = 1'b0;
  logic enc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic enc_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [489:0] pix_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [31:0] dec_data;
  logic scan_en = 1'b0;
  logic [6:0] scan_in = '0;
  logic [6:0] scan_out;

  inhassoro_sca dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .enc_clk(enc_clk),
    .enc_rst_n(enc_rst_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_dir = "";
  int unsigned seed = 1;
  int unsigned pix_gap = 0;
  int unsigned dec_stall = 0;
  int unsigned latency_limit = 0;
  bit latency_limited = 1'b0;
  int unsigned cycles_limit = 0;
  bit cycles_limited = 1'b0;
  real core_period = 1.0;
  bit settings_ready = 1'b0;
  bit failed = 1'b0;
  longint unsigned watchdog_cycles = 0;

  // Case contents
  logic [511:0] stimulus [STIMULUS_DEPTH];
  logic [EXPECT_BITS-1:0] expected [EXPECT_DEPTH];
  logic [5:0] expected_ctu_id [EXPECT_DEPTH];
  bit expected_optional [EXPECT_DEPTH];
  int stimulus_count = 0;
  int expected_count = 0;
  int min_core_reset_cycles = 0;
  int min_enc_reset_cycles = 0;

  // Core side state
  longint unsigned core_cycle = 0;
  int unsigned accepted_beats = 0;
  int core_reset_low = 0;
  int core_release_age = 0;
  bit core_judge = 1'b0;
  bit ready_pending = 1'b0;
  int ready_wait = 0;
  bit frame_open = 1'b0;
  int frame_beats = 0;
  logic [5:0] frame_ctu_id = '0;
  int ctu_starts = 0;
  longint unsigned first_start_cycle = 0;
  longint unsigned last_start_cycle = 0;
  int last_beat_id [$];
  longint unsigned last_beat_cycle [$];
  int stimulus_line = 0;

  // Encoder side state
  int enc_reset_low = 0;
  bit enc_judge = 1'b0;
  int enc_exempt = 0;
  bit held_pending = 1'b0;
  logic [31:0] held_data = '0;
  longint unsigned last_activity_cycle = 0;
  int enc_reset_requests = 0;
  int enc_reset_served = 0;
  int enc_reset_length = 0;
  int reset_releases = 0;
  int reset_releases_seen = 0;

  // Scoreboard
  int pointer = 0;
  bit [NODES-1:0] received = '0;
  int received_count = 0;
  int latency_worst = -1;
  int latency_worst_ctu = -1;
  int latency_samples = 0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
    end
    $finish;
  endfunction

  function automatic logic [31:0] expected_word(int index, int node);
    return expected[index][EXPECT_BITS-9-32*node -: 32];
  endfunction

  function automatic string fields(logic [31:0] word);
    return $sformatf("%08x (ctu_id %0d node %0d pal %0d bc %0d ts %0d sat %0d count %0d last %0d rsv %0d)",
                     word, word[31:26], word[25:19], word[18], word[17], word[16], word[15],
                     word[14:7], word[6], word[5:0]);
  endfunction

  // Read and scan the stimulus
  task automatic load_stimulus();
    string path;
    logic [7:0] op;
    int beats;
    path = {case_dir, "/stimulus.hex"};
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      stimulus[i] = {OP_UNLOADED, 504'd0};
    end
    $readmemh(path, stimulus);
    if (stimulus[0][511:504] == OP_UNLOADED) begin
      fail({path, " is missing or empty"});
    end
    beats = 0;
    stimulus_count = -1;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      op = stimulus[i][511:504];
      case (op)
        OP_BEAT: beats++;
        OP_IDLE, OP_DRAIN: begin
        end
        OP_CORE_RESET: begin
          if (stimulus[i][31:0] < 32'(min_core_reset_cycles)) begin
            fail($sformatf("%s line %0d: core reset of %0d cycles is shorter than 8 cycles of both clocks",
                           path, i + 1, stimulus[i][31:0]));
          end
        end
        OP_ENC_RESET: begin
          if (stimulus[i][31:0] < 32'(min_enc_reset_cycles)) begin
            fail($sformatf("%s line %0d: encoder reset of %0d cycles is shorter than 8 cycles of both clocks",
                           path, i + 1, stimulus[i][31:0]));
          end
        end
        OP_END: stimulus_count = i;
        OP_UNLOADED: fail($sformatf("%s ends at line %0d without an end entry", path, i));
        default: fail($sformatf("%s line %0d: unknown operation %02x", path, i + 1, op));
      endcase
      if (op == OP_IDLE || op == OP_CORE_RESET || op == OP_ENC_RESET) begin
        watchdog_cycles += 2 * longint'(stimulus[i][31:0]);
      end
      if (stimulus_count >= 0) begin
        break;
      end
    end
    if (stimulus_count < 0) begin
      fail($sformatf("%s has no end entry within %0d lines", path, STIMULUS_DEPTH));
    end
    $display("stimulus: %0d entries, %0d beats", stimulus_count + 1, beats);
  endtask

  // Read the expected decisions
  task automatic load_expected();
    string path;
    logic [7:0] flags;
    int optional_count;
    path = {case_dir, "/expect.hex"};
    optional_count = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = '0;
      expected[i][EXPECT_BITS-1 -: 8] = FLAGS_UNLOADED;
    end
    $readmemh(path, expected);
    expected_count = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      flags = expected[i][EXPECT_BITS-1 -: 8];
      if (flags == FLAGS_UNLOADED) begin
        break;
      end
      if (flags[7:1] != 0) begin
        fail($sformatf("%s line %0d: unknown flags %02x", path, i + 1, flags));
      end
      expected_optional[i] = flags[0];
      expected_ctu_id[i] = expected_word(i, 0)[31:26];
      for (int node = 0; node < NODES; node++) begin
        if (expected_word(i, node)[31:26] != expected_ctu_id[i] || expected_word(i, node)[25:19] != 7'(node)
            || expected_word(i, node)[6] != 1'b0) begin
          fail($sformatf("%s line %0d: word %0d does not fit the decision word format", path, i + 1, node));
        end
      end
      if (flags[0]) begin
        optional_count++;
      end
      expected_count++;
    end
    if (expected_count == 0) begin
      fail({path, " is missing or empty"});
    end
    $display("expected: %0d CTUs, %0d of them optional", expected_count, optional_count);
  endtask

  // Parse plusargs and load the case
  initial begin : setup
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<case> given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pix_gap=%d", pix_gap));
    void'($value$plusargs("dec_stall=%d", dec_stall));
    void'($value$plusargs("period_ns=%f", core_period));
    latency_limited = $value$plusargs("latency_limit=%d", latency_limit);
    if (core_period <= 0.0) begin
      fail("+period_ns must be positive");
    end
    if (pix_gap > 90 || dec_stall > 90) begin
      fail("+pix_gap and +dec_stall must be at most 90");
    end
    if (latency_limited && dec_stall > 0) begin
      fail("+latency_limit cannot be checked with +dec_stall, because a run with dec_ready stalls does not time latency");
    end
    void'($urandom(seed));
    $display("run: test %s, seed %0d, pix_gap %0d%%, dec_stall %0d%%, core_clk %0d ps, enc_clk %0d ps",
             test_name, seed, pix_gap, dec_stall, $rtoi(core_period * 1000.0), $rtoi(ENC_PERIOD * 1000.0));
    if (latency_limited) begin
      $display("run: latency limit %0d core cycles for every timed CTU", latency_limit);
    end

    // Derive minimum reset widths from both periods
    min_core_reset_cycles = $rtoi($ceil(RESET_MIN_NS / core_period - 0.001));
    if (min_core_reset_cycles < 8) begin
      min_core_reset_cycles = 8;
    end
    min_enc_reset_cycles = $rtoi($ceil(8.0 * core_period / ENC_PERIOD - 0.001));
    if (min_enc_reset_cycles < 8) begin
      min_enc_reset_cycles = 8;
    end

    case_dir = {"tests/cases/", test_name};
    load_stimulus();
    load_expected();
    watchdog_cycles += 50000 + 40 * longint'(stimulus_count);
    cycles_limited = $value$plusargs("cycles_limit=%d", cycles_limit);
    if (cycles_limited) begin
      $display("run: throughput limit %0d core cycles per CTU", cycles_limit);
    end
    settings_ready = 1'b1;
  end

  // Clocks
  initial begin : core_clock
    wait (settings_ready);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : enc_clock
    wait (settings_ready);
    #(ENC_OFFSET);
    forever begin
      #(ENC_PERIOD / 2.0);
      enc_clk = ~enc_clk;
    end
  end

  // Fill the pixel bus with noise while no beat is offered
  task automatic drive_idle();
    logic [511:0] noise;
    for (int i = 0; i < 16; i++) begin
      noise[32*i +: 32] = $urandom();
    end
    pix_valid = 1'b0;
    pix_data = noise[489:0];
  endtask

  // Offer one beat until it is taken
  task automatic send_beat(logic [489:0] beat, bit no_gap);
    int unsigned accepted_before;
    int waited;
    if (!no_gap) begin
      while (pix_gap > 0 && $urandom_range(99) < pix_gap) begin
        drive_idle();
        @(negedge core_clk);
      end
    end
    pix_valid = 1'b1;
    pix_data = beat;
    accepted_before = accepted_beats;
    waited = 0;
    while (accepted_beats == accepted_before) begin
      @(negedge core_clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("stimulus line %0d: beat not taken within %0d cycles", stimulus_line + 1, STALL_LIMIT));
      end
    end
    drive_idle();
  endtask

  function automatic bit only_optional_left(int target);
    for (int i = pointer; i < target; i++) begin
      if (!expected_optional[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait for the CTUs expected so far, giving up optional ones once the output is quiet
  task automatic wait_for_output(int target, bit at_end);
    longint unsigned start;
    bit quiet;
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      quiet = core_cycle - start >= QUIET_CYCLES && core_cycle - last_activity_cycle >= QUIET_CYCLES;
      if (target < 0) begin
        if (quiet) begin
          break;
        end
      end else begin
        if (pointer >= target && (quiet || !at_end)) begin
          break;
        end
        if (quiet && only_optional_left(target)) begin
          while (pointer < target) begin
            close_current("not received");
          end
          break;
        end
      end
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("stimulus line %0d: output not complete after %0d cycles, CTU %0d (ctu_id %0d) has %0d of %0d words",
                       stimulus_line + 1, DRAIN_LIMIT, pointer,
                       pointer < expected_count ? expected_ctu_id[pointer] : 0, received_count, NODES));
      end
    end
  endtask

  function automatic int beat_run_length(int start);
    int length = 0;
    for (int i = start; i < stimulus_count && stimulus[i][511:504] == OP_BEAT; i++) begin
      length++;
    end
    return length;
  endfunction

  // Stimulus driver
  initial begin : driver
    logic [7:0] op;
    int argument;
    bit no_gap;
    bit in_beats;
    wait (settings_ready);
    core_rst_n = 1'b0;
    drive_idle();
    repeat (INITIAL_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    no_gap = 1'b1;
    in_beats = 1'b0;
    $display("core cycle %0d: initial core reset released", core_cycle);

    for (int index = 0; index <= stimulus_count; index++) begin
      stimulus_line = index;
      op = stimulus[index][511:504];
      argument = int'(stimulus[index][31:0]);
      if (op == OP_BEAT) begin
        if (!in_beats) begin
          $display("core cycle %0d: line %0d, sending %0d beats", core_cycle, index + 1, beat_run_length(index));
        end
        in_beats = 1'b1;
        send_beat(stimulus[index][489:0], no_gap);
        no_gap = 1'b0;
        continue;
      end
      in_beats = 1'b0;

      case (op)
        OP_IDLE: begin
          $display("core cycle %0d: line %0d, idle for %0d cycles", core_cycle, index + 1, argument);
          repeat (argument) begin
            drive_idle();
            @(negedge core_clk);
          end
        end

        OP_CORE_RESET: begin
          $display("core cycle %0d: line %0d, core reset for %0d cycles", core_cycle, index + 1, argument);
          drive_idle();
          core_rst_n = 1'b0;
          repeat (argument) @(negedge core_clk);
          core_rst_n = 1'b1;
          reset_releases++;
          no_gap = 1'b1;
        end

        OP_ENC_RESET: begin
          $display("core cycle %0d: line %0d, encoder reset for %0d enc cycles", core_cycle, index + 1, argument);
          while (enc_reset_requests != enc_reset_served) begin
            @(negedge core_clk);
          end
          enc_reset_length = argument;
          enc_reset_requests++;
        end

        OP_DRAIN: begin
          $display("core cycle %0d: line %0d, draining %0d CTUs", core_cycle, index + 1, argument);
          if (argument > expected_count) begin
            fail($sformatf("line %0d: drain waits for %0d CTUs, but only %0d are expected",
                           index + 1, argument, expected_count));
          end
          wait_for_output(argument > 0 ? argument : -1, 1'b0);
          $display("core cycle %0d: drained, %0d of %0d CTUs done", core_cycle, pointer, expected_count);
        end

        OP_END: begin
          $display("core cycle %0d: line %0d, end of stimulus, waiting for the output", core_cycle, index + 1);
          if (argument != 0 && argument != expected_count) begin
            fail($sformatf("line %0d: end entry counts %0d CTUs, but %0d are expected",
                           index + 1, argument, expected_count));
          end
          wait_for_output(expected_count, 1'b1);
          finish_run();
        end

        default: fail($sformatf("line %0d: unknown operation %02x", index + 1, op));
      endcase
    end
  end

  // Encoder side driver
  initial begin : encoder
    wait (settings_ready);
    enc_rst_n = 1'b0;
    dec_ready = 1'b1;
    repeat (INITIAL_RESET_CYCLES) @(negedge enc_clk);
    enc_rst_n = 1'b1;
    forever begin
      @(negedge enc_clk);
      if (enc_reset_requests != enc_reset_served) begin
        enc_rst_n = 1'b0;
        repeat (enc_reset_length) begin
          drive_ready();
          @(negedge enc_clk);
        end

        // Take a word in the first cycle after release
        enc_rst_n = 1'b1;
        reset_releases++;
        enc_reset_served++;
        dec_ready = 1'b1;
        repeat (ENC_READY_AFTER_RESET) @(negedge enc_clk);
      end
      drive_ready();
    end
  end

  task automatic drive_ready();
    dec_ready = !(dec_stall > 0 && $urandom_range(99) < dec_stall);
  endtask

  // Core side monitor
  always @(posedge core_clk) begin
    core_cycle++;
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_cycles));
    end

    // Track the core reset
    if (!core_rst_n) begin
      core_reset_low++;
      core_release_age = 0;
      if (core_reset_low == 1) begin
        last_beat_id.delete();
        last_beat_cycle.delete();
        frame_open = 1'b0;
      end
      if (core_reset_low >= RESET_ACTED_CYCLES) begin
        core_judge = 1'b1;
        ready_pending = 1'b1;
        ready_wait = 0;
      end
    end else begin
      core_reset_low = 0;
      core_release_age++;
    end

    if (core_judge) begin
      check_core();
    end
  end

  task automatic check_core();
    logic [1:0] kind;
    if ($isunknown(pix_ready)) begin
      fail("pix_ready is unknown");
    end
    if (pix_ready && !core_rst_n && core_reset_low > RESET_ACTED_CYCLES) begin
      fail("pix_ready is high during core reset");
    end
    if (pix_ready && core_rst_n && core_release_age <= 3) begin
      fail("pix_ready is high before the core reset has ended");
    end

    // Bound the wait for pix_ready after each reset
    if (core_rst_n && ready_pending) begin
      if (pix_ready) begin
        ready_pending = 1'b0;
        $display("core cycle %0d: pix_ready rose %0d cycles after core reset", core_cycle, ready_wait);
      end else begin
        ready_wait++;
        if (ready_wait > READY_AFTER_RESET) begin
          fail($sformatf("pix_ready still low %0d cycles after core reset", READY_AFTER_RESET));
        end
      end
    end

    if (!(pix_valid && pix_ready && core_rst_n)) begin
      return;
    end
    accepted_beats++;

    // Follow the framing of pixel beats for the figures
    kind = pix_data[489:488];
    if (kind != 2'd0) begin
      return;
    end
    if (pix_data[487]) begin
      frame_open = 1'b1;
      frame_beats = 0;
      frame_ctu_id = pix_data[485:480];
      ctu_starts++;
      if (ctu_starts == 1) begin
        first_start_cycle = core_cycle;
      end
      last_start_cycle = core_cycle;
    end
    if (!frame_open) begin
      return;
    end
    frame_beats++;
    if (pix_data[486] || frame_beats == 256) begin
      if (pix_data[486] && frame_beats == 256) begin
        last_beat_id.push_back(int'(frame_ctu_id));
        last_beat_cycle.push_back(core_cycle);
      end
      frame_open = 1'b0;
    end
  endtask

  // Encoder side monitor
  always @(posedge enc_clk) begin
    if (!enc_rst_n) begin
      enc_reset_low++;
      if (enc_reset_low >= RESET_ACTED_CYCLES) begin
        enc_judge = 1'b1;
      end
    end else begin
      enc_reset_low = 0;
    end
    if (!enc_rst_n || !core_rst_n) begin
      enc_exempt = RESET_EXEMPT_ENC_CYCLES;
    end else if (enc_exempt > 0) begin
      enc_exempt--;
    end

    if (enc_judge && core_judge) begin
      check_encoder();
    end
  end

  task automatic check_encoder();
    if ($isunknown(dec_valid)) begin
      fail("dec_valid is unknown");
    end
    if (dec_valid && $isunknown(dec_data)) begin
      fail("dec_data is unknown while dec_valid is high");
    end
    if (dec_valid && !enc_rst_n && enc_reset_low > RESET_ACTED_CYCLES) begin
      fail("dec_valid is high during encoder reset");
    end
    if (dec_valid && !core_rst_n && core_reset_low > CORE_RESET_SEEN_AT_DEC) begin
      fail("dec_valid is high during core reset");
    end

    // Hold the word while the encoder stalls
    if (held_pending && enc_exempt == 0) begin
      if (!dec_valid) begin
        fail($sformatf("dec_valid fell while dec_ready was low, word %08x", held_data));
      end else if (dec_data != held_data) begin
        fail($sformatf("dec_data changed from %08x to %08x while dec_ready was low", held_data, dec_data));
      end
    end
    held_pending = dec_valid && !dec_ready;
    held_data = dec_data;

    if (dec_valid) begin
      last_activity_cycle = core_cycle;
    end
    if (dec_valid && dec_ready) begin
      take_word(dec_data);
    end
  endtask

  // Give up the current optional CTU
  function automatic void close_current(string reason);
    $display("core cycle %0d: CTU %0d (ctu_id %0d) optional, closed with %0d of %0d words (%s)",
             core_cycle, pointer, expected_ctu_id[pointer], received_count, NODES, reason);
    pointer++;
    received = '0;
    received_count = 0;
  endfunction

  // Score one decision word
  function automatic void take_word(logic [31:0] word);
    int node;
    logic [31:0] reference;
    node = int'(word[25:19]);

    // Words after a reset never complete a CTU that the reset cut
    if (reset_releases_seen != reset_releases) begin
      reset_releases_seen = reset_releases;
      if (pointer < expected_count && received_count > 0 && expected_optional[pointer]) begin
        close_current("reset");
      end
    end

    forever begin
      if (pointer >= expected_count) begin
        fail($sformatf("extra word %s after the last expected CTU", fields(word)));
        return;
      end
      reference = node < NODES ? expected_word(pointer, node) : 32'd0;
      if (word[31:26] == expected_ctu_id[pointer] && node < NODES && !received[node]
          && (word & ~32'h40) == reference) begin
        break;
      end
      if (expected_optional[pointer]) begin
        close_current("a later word arrived");
        continue;
      end
      // Report the first mismatch and stop scoring, since $finish takes effect only after this step
      if (word[31:26] != expected_ctu_id[pointer]) begin
        fail($sformatf("CTU %0d (ctu_id %0d), word %0d received: wrong CTU, got %s",
                       pointer, expected_ctu_id[pointer], received_count, fields(word)));
      end else if (node >= NODES) begin
        fail($sformatf("CTU %0d (ctu_id %0d), word %0d received: node out of range, got %s",
                       pointer, expected_ctu_id[pointer], received_count, fields(word)));
      end else if (received[node]) begin
        fail($sformatf("CTU %0d (ctu_id %0d), word %0d received: node %0d twice, got %s",
                       pointer, expected_ctu_id[pointer], received_count, node, fields(word)));
      end else begin
        fail($sformatf("CTU %0d (ctu_id %0d), word %0d received: node %0d wrong, got %s, expected %s",
                       pointer, expected_ctu_id[pointer], received_count, node, fields(word),
                       fields(reference)));
      end
      return;
    end

    received[node] = 1'b1;
    received_count++;
    if (received_count < NODES && word[6]) begin
      fail($sformatf("CTU %0d (ctu_id %0d): last_of_ctu on word %0d of %0d, node %0d",
                     pointer, expected_ctu_id[pointer], received_count, NODES, node));
    end
    if (received_count == NODES && !word[6]) begin
      fail($sformatf("CTU %0d (ctu_id %0d): no last_of_ctu on word %0d, node %0d",
                     pointer, expected_ctu_id[pointer], NODES, node));
    end
    if (received_count == NODES) begin
      complete_ctu();
    end
  endfunction

  // Close a complete CTU and take its latency
  function automatic void complete_ctu();
    int latency;
    latency = -1;
    if (!expected_optional[pointer]) begin
      while (last_beat_id.size() > 0 && last_beat_id[0] != int'(expected_ctu_id[pointer])) begin
        void'(last_beat_id.pop_front());
        void'(last_beat_cycle.pop_front());
      end
      if (last_beat_id.size() > 0) begin
        latency = int'(core_cycle - last_beat_cycle[0]);
        void'(last_beat_id.pop_front());
        void'(last_beat_cycle.pop_front());
        latency_samples++;
        if (latency > latency_worst) begin
          latency_worst = latency;
          latency_worst_ctu = pointer;
        end
      end
    end
    if (latency >= 0) begin
      $display("core cycle %0d: CTU %0d (ctu_id %0d) received, latency %0d cycles",
               core_cycle, pointer, expected_ctu_id[pointer], latency);
    end else if (expected_optional[pointer]) begin
      $display("core cycle %0d: CTU %0d (ctu_id %0d) received, optional", core_cycle, pointer,
               expected_ctu_id[pointer]);
    end else begin
      $display("core cycle %0d: CTU %0d (ctu_id %0d) received, no accepted last beat to time it from",
               core_cycle, pointer, expected_ctu_id[pointer]);
    end
    if (latency_limited && latency > int'(latency_limit)) begin
      fail($sformatf("CTU %0d (ctu_id %0d): latency %0d cycles exceeds the limit of %0d",
                     pointer, expected_ctu_id[pointer], latency, latency_limit));
    end
    pointer++;
    received = '0;
    received_count = 0;
  endfunction

  // Final checks and figures
  task automatic finish_run();
    int cycles_per_ctu;
    if (received_count > 0 && !expected_optional[pointer]) begin
      fail($sformatf("CTU %0d (ctu_id %0d) ended with %0d of %0d words",
                     pointer, expected_ctu_id[pointer], received_count, NODES));
    end
    while (pointer < expected_count) begin
      if (!expected_optional[pointer]) begin
        fail($sformatf("CTU %0d (ctu_id %0d) never completed", pointer, expected_ctu_id[pointer]));
      end
      close_current("end of run");
    end
    $display("core cycle %0d: all %0d expected CTUs accounted for", core_cycle, expected_count);

    if (dec_stall > 0) begin
      $display("latency not reported: dec_ready is stalled in this run");
    end else if (latency_samples == 0) begin
      fail("no mandatory CTU gave a latency sample");
    end else begin
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("latency: worst CTU %0d over %0d CTUs, target at most %0d core cycles",
               latency_worst_ctu, latency_samples, LATENCY_TARGET);
      if (latency_limited) begin
        $display("latency: every timed CTU within the limit of %0d core cycles", latency_limit);
      end
    end

    // Report throughput, as a figure in the workload only
    if (test_name == "workload" && ctu_starts < 2) begin
      fail("workload has fewer than two CTUs");
    end
    if (ctu_starts >= 2) begin
      cycles_per_ctu = int'((last_start_cycle - first_start_cycle + longint'(ctu_starts) - 2)
                            / (longint'(ctu_starts) - 1));
      if (test_name == "workload") begin
        $display("FIGURE cycles_per_ctu %0d", cycles_per_ctu);
      end
      $display("throughput: %0d cycles per CTU over %0d CTUs, target at most %0d on the workload",
               cycles_per_ctu, ctu_starts, CYCLES_PER_CTU_TARGET);
    end

    // Check the input rate against +cycles_limit, the cycles per CTU from
    // the first beat of the first CTU to the first beat of the last
    if (cycles_limited) begin
      if (ctu_starts < 2) begin
        fail($sformatf("+cycles_limit=%0d needs at least two CTUs, the run started %0d", cycles_limit, ctu_starts));
      end else if (cycles_per_ctu > int'(cycles_limit)) begin
        fail($sformatf("%0d cycles per CTU exceeds the limit of %0d", cycles_per_ctu, cycles_limit));
      end else begin
        $display("throughput: within the limit of %0d cycles per CTU", cycles_limit);
      end
    end

    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
