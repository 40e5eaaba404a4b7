// ============================================================================
// rxfe_mutant_tb.v
// Surviving-mutant checks of rxfe_top at its ports
// ============================================================================

`timescale 1ns/1ps

module rxfe_mutant_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam integer MAX_ERRORS = 20;
  localparam integer LANES      = 8;

  localparam [3:0] OP_READ  = 4'd1;
  localparam [3:0] OP_WRITE = 4'd2;
  localparam [3:0] TOP      = 4'd8;

  localparam [1:0] DONE = 2'd0;

  localparam [7:0] FLAT_FLOOR    = 8'h01;
  localparam [7:0] TARGET        = 8'h03;
  localparam [7:0] STATUS        = 8'h04;
  localparam [7:0] UPDATE_CYCLES = 8'h05;
  localparam [7:0] REJECTS       = 8'h08;
  localparam [7:0] ESTIMATE      = 8'h10;
  localparam [7:0] WHITEN_ACTIVE = 8'h30;
  localparam [7:0] WINDOW        = 8'h40;
  localparam [7:0] SUM_INFO      = 8'h4E;

  // Window 0 always runs at code 0
  localparam integer WINDOW0_WORDS = 32768;
  localparam integer WINDOW2_WORDS = 8192;
  localparam integer UPDATE_LIMIT  = 8192;

  // Rejection codes
  localparam [2:0] REASON_FLAT = 3'd1;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg          clk_core;
  reg          rst_core_n;
  reg   [7:0]  rst_adc_n;
  reg   [7:0]  clk_adc;
  reg   [31:0] adc_data [0:7];
  wire  [39:0] eq_data [0:7];
  wire  [7:0]  eq_valid;
  reg   [31:0] mgmt_in_data;
  reg          mgmt_in_valid;
  wire         mgmt_in_ready;
  wire  [31:0] mgmt_out_data;
  wire         mgmt_out_valid;
  reg          mgmt_out_ready;
  reg          scan_clk;
  reg          scan_en;
  reg          test_mode;
  reg   [15:0] scan_in;
  wire  [15:0] scan_out;

  rxfe_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_adc0       (clk_adc[0]),
    .clk_adc1       (clk_adc[1]),
    .clk_adc2       (clk_adc[2]),
    .clk_adc3       (clk_adc[3]),
    .clk_adc4       (clk_adc[4]),
    .clk_adc5       (clk_adc[5]),
    .clk_adc6       (clk_adc[6]),
    .clk_adc7       (clk_adc[7]),
    .rst_adc0_n     (rst_adc_n[0]),
    .rst_adc1_n     (rst_adc_n[1]),
    .rst_adc2_n     (rst_adc_n[2]),
    .rst_adc3_n     (rst_adc_n[3]),
    .rst_adc4_n     (rst_adc_n[4]),
    .rst_adc5_n     (rst_adc_n[5]),
    .rst_adc6_n     (rst_adc_n[6]),
    .rst_adc7_n     (rst_adc_n[7]),
    .adc0_data      (adc_data[0]),
    .adc1_data      (adc_data[1]),
    .adc2_data      (adc_data[2]),
    .adc3_data      (adc_data[3]),
    .adc4_data      (adc_data[4]),
    .adc5_data      (adc_data[5]),
    .adc6_data      (adc_data[6]),
    .adc7_data      (adc_data[7]),
    .eq0_data       (eq_data[0]),
    .eq1_data       (eq_data[1]),
    .eq2_data       (eq_data[2]),
    .eq3_data       (eq_data[3]),
    .eq4_data       (eq_data[4]),
    .eq5_data       (eq_data[5]),
    .eq6_data       (eq_data[6]),
    .eq7_data       (eq_data[7]),
    .eq0_valid      (eq_valid[0]),
    .eq1_valid      (eq_valid[1]),
    .eq2_valid      (eq_valid[2]),
    .eq3_valid      (eq_valid[3]),
    .eq4_valid      (eq_valid[4]),
    .eq5_valid      (eq_valid[5]),
    .eq6_valid      (eq_valid[6]),
    .eq7_valid      (eq_valid[7]),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_ready (mgmt_out_ready),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real        period_ns;
  real        adc_period_ns;
  integer     cycle;
  integer     slow_lane;
  reg  [7:0]  adc_running;

  initial begin
    clk_core = 1'b0;
    scan_clk = 1'b0;
    #(period_ns);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle = cycle + 1;

  // Only the lane under test runs its ADC clock. Its period is 9/8 of the
  // core period, so the buffer runs dry about one cycle in nine.
  initial begin
    clk_adc = 8'd0;
    wait (adc_running != 8'd0);
    #(0.3 * period_ns);
    forever begin
      #(adc_period_ns / 2.0);
      clk_adc = clk_adc ^ adc_running;
    end
  end

  // ==========================================================================
  // ADC words
  // ==========================================================================

  // Every sample is +A or -A, so every lag product is A^4 once the history
  // holds samples taken after the core reset. Every lane takes the same word
  // on the same edge; only lanes whose clocks run see it.
  localparam [7:0] AMPLITUDE = 8'd64;

  reg  [31:0] random_state;
  reg  [31:0] adc_word;
  integer     seed;
  integer     adc_lane;

  function automatic [7:0] signed_amplitude(input bit negative);
    begin
      signed_amplitude = negative ? (~AMPLITUDE + 8'd1) : AMPLITUDE;
    end
  endfunction

  // Imbalanced words for target_write. A level bit drawn for each sample
  // sets I to 64 or 16, and Q takes the level bit of the sample
  // QUADRATURE_DELAY earlier, giving 16 or 48. Q has I's sign except in one
  // sample of eight, so I and Q are correlated and of unequal power. Each I
  // meets the Q of its own level bit at one lag, whose products all lie far
  // below the curve's mean, so the minimum sits QUADRATURE_DELAY lags off
  // centre in every window and the skew always clamps.
  localparam integer QUADRATURE_DELAY = 3;

  reg         imbalanced;
  reg  [7:0]  level_history;

  function automatic [15:0] imbalanced_sample(input bit level, input bit delayed_level,
                                              input bit negative, input [2:0] flip);
    reg [7:0] in_phase;
    reg [7:0] quadrature;
    begin
      in_phase   = level ? 8'd64 : 8'd16;
      quadrature = delayed_level ? 8'd16 : 8'd48;
      if (negative)
        in_phase = ~in_phase + 8'd1;
      if (negative ^ (flip == 3'd0))
        quadrature = ~quadrature + 8'd1;
      imbalanced_sample = {quadrature, in_phase};
    end
  endfunction

  always @(negedge clk_adc[2]) begin
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (imbalanced) begin
      level_history = {level_history[5:0], random_state[5], random_state[0]};
      adc_word = {imbalanced_sample(level_history[0], level_history[QUADRATURE_DELAY],
                                    random_state[6], random_state[9:7]),
                  imbalanced_sample(level_history[1], level_history[QUADRATURE_DELAY + 1],
                                    random_state[1], random_state[4:2])};
    end else begin
      adc_word = {signed_amplitude(random_state[3]), signed_amplitude(random_state[2]),
                  signed_amplitude(random_state[1]), signed_amplitude(random_state[0])};
    end
    for (adc_lane = 0; adc_lane < LANES; adc_lane = adc_lane + 1)
      adc_data[adc_lane] = adc_word;
  end

  // ==========================================================================
  // Errors and watchdog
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

  task check_field(input string name, input [31:0] got, input [31:0] want);
    begin
      if (got !== want)
        fail($sformatf("%0s is %0h, expected %0h", name, got, want));
    end
  endtask

  task watchdog(input integer cycles);
    begin
      fork
        begin
          #(cycles * period_ns);
          $display("ERROR watchdog: %0s did not finish in %0d cycles", test_name, cycles);
          $display("BENCH FAIL");
          $finish;
        end
      join_none
    end
  endtask

  task wait_cycles(input integer count);
    begin
      repeat (count) @(negedge clk_core);
    end
  endtask

  // ==========================================================================
  // Management link
  // ==========================================================================

  reg  [31:0] tx_word [0:15];
  reg  [31:0] rx_word [0:16];
  integer     rx_count;

  always @(negedge clk_core) begin
    if (mgmt_out_valid === 1'b1 && mgmt_out_ready) begin
      if (rx_count < 17)
        rx_word[rx_count] = mgmt_out_data;
      rx_count = rx_count + 1;
    end
  end

  // Words are driven at falling edges and held until a rising edge takes
  // them with mgmt_in_ready high.
  task send_word(input [31:0] word);
    integer deadline;
    begin
      mgmt_in_data = word;
      mgmt_in_valid = 1'b1;
      deadline = cycle + 2000;
      while (mgmt_in_ready !== 1'b1 && cycle < deadline)
        @(negedge clk_core);
      if (mgmt_in_ready !== 1'b1)
        fail("mgmt_in_ready stayed low");
      @(negedge clk_core);
      mgmt_in_valid = 1'b0;
      mgmt_in_data = 32'd0;
    end
  endtask

  task request(input [3:0] op, input [3:0] target, input [3:0] count,
               input [7:0] address, input integer words);
    reg [31:0] header;
    integer    index;
    integer    tail;
    integer    deadline;
    begin
      header = {op, target, count, 10'd0, 2'd0, address};
      rx_count = 0;
      send_word(header);
      for (index = 0; index < words; index = index + 1)
        send_word(tx_word[index]);

      deadline = cycle + 2000;
      while (rx_count == 0 && cycle < deadline)
        @(negedge clk_core);
      tail = (op == OP_READ) ? count + 1 : 0;
      while (rx_count < tail + 1 && cycle < deadline)
        @(negedge clk_core);
      if (rx_count < tail + 1)
        fail($sformatf("%0d response words to %h, expected %0d", rx_count, header, tail + 1));
      else
        check_field($sformatf("response header to %h", header), rx_word[0],
                    {1'b1, op[2:0], target, count, 10'd0, DONE, address});
    end
  endtask

  task read_register(input [3:0] target, input [7:0] address, output [31:0] value);
    begin
      request(OP_READ, target, 4'd0, address, 0);
      value = rx_word[1];
    end
  endtask

  task write_register(input [3:0] target, input [7:0] address, input [31:0] value);
    begin
      tx_word[0] = value;
      request(OP_WRITE, target, 4'd0, address, 1);
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task reset_all(input [7:0] lanes, input integer adc_delay);
    begin
      rst_core_n = 1'b0;
      rst_adc_n = 8'd0;
      adc_running = lanes;
      wait_cycles(24);
      rst_core_n = 1'b1;
      wait_cycles(adc_delay);
      rst_adc_n = lanes;
    end
  endtask

  // ==========================================================================
  // Flat lag curve with a slow ADC clock
  // ==========================================================================

  // Every product of window 0 is A^4, except the first two of lags 0 and 1,
  // whose I sample comes before the core reset and counts as 0. The curve
  // is flat to within 2 products, and FLAT_FLOOR is set to 4 products after
  // the shift by 8, so the estimate must be rejected as flat. Gaps in the
  // word stream change no product.
  task test_flat_curve;
    reg     [31:0] value;
    reg     [31:0] estimate;
    longint        product;
    integer        deadline;
    begin
      slow_lane = 2;
      watchdog(WINDOW0_WORDS * 5 / 4 + UPDATE_LIMIT + 4000);
      reset_all(8'd1 << slow_lane, 0);
      wait_cycles(30);

      product = longint'(AMPLITUDE) ** 4;
      write_register(TOP, FLAT_FLOOR, 32'((4 * product) >> 8));
      read_register(TOP, FLAT_FLOOR, value);
      check_field("FLAT_FLOOR", value, 32'((4 * product) >> 8));

      // Window 0 of the slow lane, then its estimate
      deadline = cycle + WINDOW0_WORDS * 5 / 4 + UPDATE_LIMIT;
      wait_cycles(WINDOW0_WORDS);
      estimate = 32'd0;
      while (estimate[16] !== 1'b1 && cycle < deadline) begin
        wait_cycles(256);
        read_register(TOP, ESTIMATE + slow_lane, estimate);
      end
      $display("lane %0d ESTIMATE %h at cycle %0d", slow_lane, estimate, cycle);
      if (estimate[16] !== 1'b1)
        fail("no estimate of window 0");

      check_field("ESTIMATE s", estimate[15:0], 16'd0);
      check_field("ESTIMATE rejected", estimate[17], 1'b1);
      check_field("ESTIMATE clamped", estimate[18], 1'b0);
      check_field("ESTIMATE reason", estimate[21:19], REASON_FLAT);

      read_register(slow_lane[3:0], SUM_INFO, value);
      check_field("SUM_INFO window number", value[31:16], 16'd0);
      read_register(TOP, REJECTS + slow_lane, value);
      check_field("REJECTS", value, 32'd1);
      read_register(TOP, STATUS, value);
      check_field("STATUS", value, 32'd1 << slow_lane);
    end
  endtask

  // ==========================================================================
  // Update order of lanes whose windows end together
  // ==========================================================================

  // Every lane takes the same ADC clock, reset and words, and all lanes leave
  // the core reset on one cycle with clk_half rising on the same edge, so all
  // eight windows end on one cycle. The sequencer then updates the lanes in
  // lane order, and at every read the ESTIMATE done bits must be set in lanes
  // 0 to j and clear above j, and all eight estimates must be equal.
  //
  // The ADC resets are released 8 and then 9 cycles after the core reset, so
  // the ADC side sets the start of the word stream and the second pass moves
  // the statistic words to the other clk_core parity against clk_half.
  localparam integer ORDER_ADC_DELAY = 8;

  task test_update_order;
    reg     [7:0]  done;
    reg     [8:0]  counts_seen;
    integer        pass;
    integer        lane;
    integer        done_count;
    integer        last_count;
    integer        deadline;
    begin
      adc_period_ns = period_ns;
      watchdog(2 * (WINDOW0_WORDS + UPDATE_LIMIT + 2000));

      for (pass = 0; pass < 2; pass = pass + 1) begin
        reset_all(8'hff, ORDER_ADC_DELAY + pass);

        // Window 0 of all lanes, then poll every ESTIMATE in one read
        deadline = cycle + WINDOW0_WORDS + UPDATE_LIMIT + 1000;
        wait_cycles(WINDOW0_WORDS - 512);
        counts_seen = 9'd0;
        last_count = 0;
        done = 8'd0;
        while (done != 8'hff && cycle < deadline) begin
          request(OP_READ, TOP, 4'(LANES - 1), ESTIMATE, 0);
          for (lane = 0; lane < LANES; lane = lane + 1)
            done[lane] = rx_word[1 + lane][16];
          done_count = $countones(done);
          counts_seen[done_count] = 1'b1;
          if ((done & (done + 8'd1)) != 8'd0)
            fail($sformatf("pass %0d: ESTIMATE done bits %b, not set from lane 0 up", pass, done));
          if (done_count < last_count)
            fail($sformatf("pass %0d: ESTIMATE done bits %b fell", pass, done));
          last_count = done_count;
        end
        $display("pass %0d: all ESTIMATE done at cycle %0d, done counts seen %b",
                 pass, cycle, counts_seen);
        if (done != 8'hff)
          fail($sformatf("pass %0d: ESTIMATE done bits %b at the deadline", pass, done));

        // Each lane must be seen finishing on its own, else the poll is too
        // coarse to see the order.
        if (counts_seen != 9'h1ff)
          fail($sformatf("pass %0d: done counts seen %b, the poll missed a lane", pass, counts_seen));

        $display("pass %0d: lane 0 ESTIMATE %h", pass, rx_word[1]);
        for (lane = 1; lane < LANES; lane = lane + 1)
          check_field($sformatf("pass %0d: lane %0d ESTIMATE", pass, lane),
                      rx_word[1 + lane], rx_word[1]);
      end
    end
  endtask

  // ==========================================================================
  // TARGET written during a round of estimates
  // ==========================================================================

  // All lanes take the same clock, resets and words, so their windows end
  // together and every lane has the same sums in a round. TARGET is
  // TARGET_OLD at each window end and is written to TARGET_NEW at a swept
  // offset after it, later than lane 0's estimate and earlier than lane 7's.
  // Every lane must then hold lane 0's matrix or lane 7's, never one built
  // from both values. Offsets count from lane 0's first output word plus the
  // window's words, which falls close to the window end.
  //
  // Round 1 is not checked. Round 0's FIR commits reach the lanes at
  // different points of window 1 and leave its sums unequal. Because the
  // skew clamps in every window, the bursts from round 1 on rewrite the
  // active FIR set and later rounds have equal sums again.
  localparam [9:0]   TARGET_OLD  = 10'd100;
  localparam [9:0]   TARGET_NEW  = 10'd180;
  localparam integer SCALE_SLACK = 3;
  localparam integer READ_MARGIN = 512;

  reg [47:0] matrix [0:7];
  integer    first_valid;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      first_valid = -1;
    else if (first_valid < 0 && eq_valid[0] === 1'b1)
      first_valid = cycle;
  end

  function automatic integer coefficient(input [47:0] packed_matrix, input integer index);
    begin
      coefficient = $signed(packed_matrix[12*index +: 12]);
    end
  endfunction

  function automatic string matrix_text(input [47:0] packed_matrix);
    begin
      matrix_text = $sformatf("(%0d %0d %0d %0d)",
                              coefficient(packed_matrix, 0), coefficient(packed_matrix, 1),
                              coefficient(packed_matrix, 2), coefficient(packed_matrix, 3));
    end
  endfunction

  task read_matrices;
    integer lane;
    integer index;
    begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        request(OP_READ, lane[3:0], 4'd3, WHITEN_ACTIVE, 0);
        for (index = 0; index < 4; index = index + 1)
          matrix[lane][12*index +: 12] = rx_word[1 + index][11:0];
      end
    end
  endtask

  task check_round(input integer round, input integer offset);
    reg     [47:0] old_matrix;
    reg     [47:0] new_matrix;
    string         lanes;
    string         problem;
    integer        lane;
    integer        index;
    integer        first_new;
    integer        scaled;
    begin
      old_matrix = matrix[0];
      new_matrix = matrix[LANES - 1];
      lanes = "";
      problem = "";
      first_new = LANES;

      // Letters o, n and x mark lane 0's matrix, lane 7's and neither
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (matrix[lane] == old_matrix) begin
          lanes = {lanes, "o"};
          if (first_new < lane)
            problem = $sformatf("lane %0d holds lane 0's matrix after lane %0d held lane 7's",
                                lane, first_new);
        end else if (matrix[lane] == new_matrix) begin
          lanes = {lanes, "n"};
          if (first_new == LANES)
            first_new = lane;
        end else begin
          lanes = {lanes, "x"};
          problem = $sformatf("lane %0d holds %0s, neither lane 0's nor lane 7's", lane,
                              matrix_text(matrix[lane]));
        end
      end

      if (old_matrix == new_matrix)
        problem = "lanes 0 and 7 hold one matrix, so the write missed the round";

      // Every coefficient is proportional to TARGET, so lane 7's matrix must
      // be lane 0's scaled to within the rounding of both.
      for (index = 0; index < 4; index = index + 1) begin
        scaled = coefficient(old_matrix, index) * integer'(TARGET_NEW) / integer'(TARGET_OLD);
        if (coefficient(new_matrix, index) > scaled + SCALE_SLACK
            || coefficient(new_matrix, index) < scaled - SCALE_SLACK)
          problem = $sformatf("lane 7's %0s is not lane 0's %0s scaled by %0d/%0d",
                              matrix_text(new_matrix), matrix_text(old_matrix),
                              TARGET_NEW, TARGET_OLD);
      end

      $display("round %0d offset %0d: lanes %0s, old %0s, new %0s", round, offset, lanes,
               matrix_text(old_matrix), matrix_text(new_matrix));
      if (problem != "")
        fail($sformatf("round %0d offset %0d (lanes %0s): %0s", round, offset, lanes, problem));
    end
  endtask

  task test_target_write;
    reg     [31:0] value;
    integer        rounds;
    integer        first_offset;
    integer        step;
    integer        round;
    integer        lane;
    integer        offset;
    integer        sweep;
    integer        window_end;
    begin
      if (!$value$plusargs("rounds=%d", rounds))
        rounds = 4;
      if (!$value$plusargs("offset=%d", first_offset))
        first_offset = 1000;
      if (!$value$plusargs("step=%d", step))
        step = 4;
      adc_period_ns = period_ns;
      imbalanced = 1'b1;
      watchdog(WINDOW0_WORDS + (rounds + 1) * WINDOW2_WORDS + 4000);

      reset_all(8'hff, ORDER_ADC_DELAY);
      wait_cycles(30);

      // Code 2 from window 1 on
      for (lane = 0; lane < LANES; lane = lane + 1)
        write_register(lane[3:0], WINDOW, 32'd2);
      write_register(TOP, TARGET, {22'd0, TARGET_OLD});
      if (first_valid < 0)
        fail("no output word from lane 0");

      for (round = 0; round <= rounds; round = round + 1) begin
        window_end = first_valid + WINDOW0_WORDS + round * WINDOW2_WORDS;
        sweep = (round == 0) ? 0 : round - 1;
        offset = first_offset + sweep * step;

        if (round != 1) begin
          wait_cycles(window_end + offset - cycle);
          write_register(TOP, TARGET, {22'd0, TARGET_NEW});
        end

        // Matrices once the round's updates are over
        wait_cycles(window_end + WINDOW2_WORDS - READ_MARGIN - cycle);
        read_matrices;
        write_register(TOP, TARGET, {22'd0, TARGET_OLD});
        read_register(TOP, UPDATE_CYCLES, value);
        if (value[15:0] > WINDOW2_WORDS - READ_MARGIN)
          fail($sformatf("round %0d: UPDATE_CYCLES %0d leaves no time to read the lanes",
                         round, value[15:0]));

        if (round != 1)
          check_round(round, offset);
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  integer index;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    adc_period_ns = period_ns * 9.0 / 8.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flat_curve";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h6d2b_79f5 ^ (seed * 32'h9e37_79b9);

    cycle = 0;
    errors = 0;
    rx_count = 0;
    slow_lane = 0;
    adc_running = 8'd0;
    imbalanced = 1'b0;
    level_history = 8'd0;
    rst_core_n = 1'b0;
    rst_adc_n = 8'd0;
    for (index = 0; index < 8; index = index + 1)
      adc_data[index] = 32'd0;
    mgmt_in_data = 32'd0;
    mgmt_in_valid = 1'b0;
    mgmt_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    $display("test %0s, seed %0d", test_name, seed);

    case (test_name)
      "flat_curve":    test_flat_curve;
      "update_order":  test_update_order;
      "target_write":  test_target_write;
      default:         fail($sformatf("unknown test %0s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
