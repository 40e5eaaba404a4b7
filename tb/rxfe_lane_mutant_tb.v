// ============================================================================
// rxfe_lane_mutant_tb.v
// Statistic hand-off and test-mode checks of rxfe_lane
// ============================================================================

`timescale 1ns/1ps

module rxfe_lane_mutant_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam integer MAX_ERRORS = 20;

  localparam [3:0] OP_READ  = 4'd1;
  localparam [3:0] OP_WRITE = 4'd2;

  localparam [1:0] DONE = 2'd0;

  localparam [7:0] FIR_I_SHADOW  = 8'h00;
  localparam [7:0] FIR_Q_SHADOW  = 8'h08;
  localparam [7:0] WHITEN_SHADOW = 8'h10;
  localparam [7:0] LANE_INFO     = 8'h42;

  // Cycles of ADC words in a segment, and of draining after them
  localparam integer SEGMENT_CYCLES = 300;
  localparam integer DRAIN          = 80;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg         clk_core;
  reg         clk_adc;
  reg         core_rst_n;
  reg         adc_rst_n;
  reg  [31:0] adc_data;
  wire [39:0] eq_data;
  wire        eq_valid;
  reg  [31:0] cfg_data;
  reg         cfg_valid;
  wire        cfg_ready;
  wire [31:0] rsp_data;
  wire        rsp_valid;
  reg         rsp_ready;
  wire [28:0] stat_prod;
  wire [4:0]  stat_lag;
  wire        stat_first;
  wire        stat_bank;
  wire        stat_toggle;
  wire        slip_vote;
  reg         test_mode;
  wire [1:0]  scan_out;

  rxfe_lane dut (
    .clk_adc     (clk_adc),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .eq_data     (eq_data),
    .eq_valid    (eq_valid),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .rsp_data    (rsp_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .stat_prod   (stat_prod),
    .stat_lag    (stat_lag),
    .stat_first  (stat_first),
    .stat_bank   (stat_bank),
    .stat_toggle (stat_toggle),
    .slip_vote   (slip_vote),
    .pair_vote   (1'b0),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks and ADC words
  // ==========================================================================

  real        period_ns;
  integer     cycle;
  integer     seed;
  reg  [31:0] random_state;
  reg         adc_running;

  // The ADC clock runs at the core frequency, 0.3 period behind, and
  // stands low while adc_running is clear.
  initial begin
    clk_core = 1'b0;
    clk_adc  = 1'b0;
    wait (period_ns > 0.0);
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(0.3 * period_ns);
        forever #(period_ns / 2.0) clk_adc = ~clk_adc & adc_running;
      end
    join_none
  end

  always @(posedge clk_core)
    cycle = cycle + 1;

  always @(negedge clk_adc) begin
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    adc_data = random_state;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  integer errors;
  string  test_name;

  task fail(input string text);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, text);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    end
  endtask

  task check_word(input string name, input [31:0] got, input [31:0] want);
    begin
      if (got !== want)
        fail($sformatf("%0s read %h, expected %h", name, got, want));
    end
  endtask

  task wait_cycles(input integer count);
    begin
      repeat (count) @(negedge clk_core);
    end
  endtask

  // ==========================================================================
  // Port counters
  // ==========================================================================

  // Valid words at the output and inversions of stat_toggle, counted at
  // falling edges
  integer     valid_words;
  integer     products;
  integer     release_cycle;
  reg         last_toggle;
  reg         counting;
  reg         check_phase;

  always @(negedge clk_core) begin
    if (counting) begin
      if (eq_valid === 1'b1)
        valid_words = valid_words + 1;
      else if (eq_valid !== 1'b0)
        fail("eq_valid unknown");
      if (stat_toggle !== last_toggle) begin
        if (stat_toggle !== 1'b0 && stat_toggle !== 1'b1)
          fail("stat_toggle unknown");
        products = products + 1;
        if (check_phase && (cycle - release_cycle) % 2 != 0)
          fail($sformatf("stat_toggle changed %0d cycles after the release, off the clk_half edges",
                         cycle - release_cycle));
      end
    end
    last_toggle = stat_toggle;
  end

  task start_count;
    begin
      valid_words = 0;
      products = 0;
      counting = 1'b1;
    end
  endtask

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  reg  [31:0] tx_word [0:15];
  reg  [31:0] rx_word [0:16];
  integer     rx_count;

  always @(negedge clk_core) begin
    if (rsp_valid === 1'b1 && rsp_ready) begin
      if (rx_count < 17)
        rx_word[rx_count] = rsp_data;
      rx_count = rx_count + 1;
    end
  end

  task request(input [3:0] op, input [3:0] count, input [7:0] address, input integer words);
    integer    index;
    integer    deadline;
    integer    tail;
    reg [31:0] header;
    begin
      header = {op, 4'd0, count, 10'd0, 2'd0, address};
      rx_count = 0;
      @(negedge clk_core);
      for (index = -1; index < words; index = index + 1) begin
        cfg_data = index < 0 ? header : tx_word[index];
        cfg_valid = 1'b1;
        deadline = cycle + 200;
        while (cfg_ready !== 1'b1 && cycle < deadline)
          @(negedge clk_core);
        if (cfg_ready !== 1'b1)
          fail("cfg_ready stayed low");
        @(negedge clk_core);
      end
      cfg_valid = 1'b0;
      cfg_data = 32'd0;

      tail = (op == OP_READ) ? count + 1 : 0;
      deadline = cycle + 200;
      while (rx_count < tail + 1 && cycle < deadline)
        @(negedge clk_core);
      if (rx_count < tail + 1)
        fail($sformatf("%0d response words to %h, expected %0d", rx_count, header, tail + 1));
      else
        check_word("response header", rx_word[0],
                   {1'b1, op[2:0], 4'd0, count, 10'd0, DONE, address});
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The lane registers core_rst_n, so the release counts from the first
  // edge that samples it high. clk_half rises 2 cycles after that edge and
  // then every second cycle.
  task reset_lane(input integer core_cycles, input integer adc_delay);
    begin
      counting = 1'b0;
      adc_running = 1'b1;
      @(negedge clk_core);
      core_rst_n = 1'b0;
      adc_rst_n = 1'b0;
      wait_cycles(core_cycles);
      core_rst_n = 1'b1;
      release_cycle = cycle + 1;
      wait_cycles(adc_delay);
      adc_rst_n = 1'b1;
    end
  endtask

  // ==========================================================================
  // Statistic hand-off
  // ==========================================================================

  // Each segment starts from a core reset of even or odd length, which
  // moves the free-running divider against the release, and releases the
  // ADC reset with the core reset or one cycle later, which moves the
  // statistic words against clk_half. Every statistic word (every
  // even-numbered valid word) must leave as one stat_toggle inversion on a
  // clk_half edge.
  task stat_segment(input integer core_cycles, input integer adc_delay);
    integer expected;
    begin
      reset_lane(core_cycles, adc_delay);
      check_phase = 1'b1;
      start_count;
      wait_cycles(SEGMENT_CYCLES);
      adc_running = 1'b0;
      wait_cycles(DRAIN);
      counting = 1'b0;

      expected = (valid_words + 1) / 2;
      $display("segment: core reset %0d cycles, ADC release +%0d: %0d valid words, %0d products",
               core_cycles, adc_delay, valid_words, products);
      if (valid_words < SEGMENT_CYCLES / 2)
        fail("too few valid words in the segment");
      if (products != expected)
        fail($sformatf("%0d stat_toggle inversions for %0d valid words, expected %0d",
                       products, valid_words, expected));
    end
  endtask

  task test_stat_phase;
    begin
      stat_segment(20, 0);
      stat_segment(21, 1);
      stat_segment(20, 1);
      stat_segment(21, 0);
      stat_segment(17, 0);
      stat_segment(18, 1);
    end
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // In test mode every clock gate of the lane is open, and a shadow register
  // has no write condition behind its gate, so it takes the low bits of the
  // last link word on every edge. A read of one shadow then returns the low
  // bits of its own header, which is its address.
  task check_test_shadows(input integer taps);
    integer tap;
    reg [7:0] address;
    begin
      for (tap = 0; tap < taps; tap = tap + 1)
        tx_word[tap] = 32'h0000_0155 ^ (tap * 32'h0000_0066);
      request(OP_WRITE, taps - 1, FIR_I_SHADOW, taps);
      for (tap = 0; tap < taps; tap = tap + 1)
        tx_word[tap] = 32'h0000_02aa ^ (tap * 32'h0000_0033);
      request(OP_WRITE, taps - 1, FIR_Q_SHADOW, taps);
      for (tap = 0; tap < 4; tap = tap + 1)
        tx_word[tap] = 32'h0000_0a5a ^ (tap * 32'h0000_0111);
      request(OP_WRITE, 4'd3, WHITEN_SHADOW, 4);

      for (tap = 0; tap < taps; tap = tap + 1) begin
        address = FIR_I_SHADOW + tap;
        request(OP_READ, 4'd0, address, 0);
        check_word($sformatf("FIR_I_SHADOW %0d in test mode", tap), rx_word[1], address);
        address = FIR_Q_SHADOW + tap;
        request(OP_READ, 4'd0, address, 0);
        check_word($sformatf("FIR_Q_SHADOW %0d in test mode", tap), rx_word[1], address);
      end
      for (tap = 0; tap < 4; tap = tap + 1) begin
        address = WHITEN_SHADOW + tap;
        request(OP_READ, 4'd0, address, 0);
        check_word($sformatf("WHITEN_SHADOW %0d in test mode", tap), rx_word[1], address);
      end
    end
  endtask

  // test_mode holds every synchronized reset released, so a core reset in
  // test mode stops no statistic word. The ADC side runs on clk_core, one
  // word a cycle, so a product leaves every second cycle.
  task check_test_reset;
    integer expected;
    begin
      wait_cycles(40);
      start_count;
      check_phase = 1'b0;
      wait_cycles(20);
      core_rst_n = 1'b0;
      wait_cycles(24);
      core_rst_n = 1'b1;
      wait_cycles(40);
      counting = 1'b0;

      expected = valid_words / 2;
      $display("test mode: %0d valid words and %0d products around a core reset",
               valid_words, products);
      if (valid_words < 80)
        fail("eq_valid held low by a core reset in test mode");
      if (products < expected - 1 || products > expected + 1)
        fail($sformatf("%0d stat_toggle inversions for %0d valid words in test mode",
                       products, valid_words));
    end
  endtask

  task test_test_mode;
    integer taps;
    begin
      reset_lane(20, 0);
      wait_cycles(20);
      request(OP_READ, 4'd0, LANE_INFO, 0);
      taps = rx_word[1];
      if (!(taps == 3 || taps == 5 || taps == 7)) begin
        check_word("LANE_INFO", rx_word[1], 32'd3);
        taps = 3;
      end

      @(negedge clk_core);
      test_mode = 1'b1;
      wait_cycles(20);
      check_test_shadows(taps);
      check_test_reset;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stat_phase";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);

    cycle = 0;
    errors = 0;
    rx_count = 0;
    counting = 1'b0;
    check_phase = 1'b0;
    valid_words = 0;
    products = 0;
    release_cycle = 0;
    last_toggle = 1'b0;
    adc_running = 1'b1;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    adc_data = 32'd0;
    cfg_data = 32'd0;
    cfg_valid = 1'b0;
    rsp_ready = 1'b1;
    test_mode = 1'b0;
    $display("test %0s, seed %0d", test_name, seed);

    fork
      begin
        #(20000 * period_ns);
        $display("ERROR watchdog: %0s did not finish", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "stat_phase": test_stat_phase;
      "test_mode":  test_test_mode;
      default:      fail($sformatf("unknown test %0s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
