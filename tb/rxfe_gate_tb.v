// ============================================================================
// rxfe_gate_tb.v
// Port testbench for the clock gates of rxfe_top
// ============================================================================

`timescale 1ns/1ps
`include "rxfe_defines.vh"

module rxfe_gate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Cycles after the core reset is asserted before the ports must show it
  localparam integer RESET_ACTS     = 8;
  localparam integer UPDATE_LIMIT   = 8192;
  localparam integer WINDOW0_WORDS  = 32768;
  localparam integer SHORT_WORDS    = 8192;
  localparam integer MAX_ERRORS     = 20;
  localparam integer SLOTS          = 17;
  localparam real    SCAN_PERIOD    = 10.0;

  localparam [3:0] OP_READ   = 4'd1;
  localparam [3:0] OP_WRITE  = 4'd2;
  localparam [3:0] OP_COMMIT = 4'd3;
  localparam [3:0] TOP       = 4'd8;

  localparam [1:0] DONE    = 2'd0;
  localparam [1:0] REFUSED = 2'd1;
  localparam [1:0] FAILED  = 2'd2;

  // Top register addresses
  localparam [7:0] CONTROL       = 8'h00;
  localparam [7:0] FLAT_FLOOR    = 8'h01;
  localparam [7:0] EIG_FLOOR     = 8'h02;
  localparam [7:0] TARGET        = 8'h03;
  localparam [7:0] STATUS        = 8'h04;
  localparam [7:0] UPDATE_CYCLES = 8'h05;
  localparam [7:0] REJECTS       = 8'h08;
  localparam [7:0] ESTIMATE      = 8'h10;
  localparam [7:0] BLOCK_INFO    = 8'h20;

  // Lane register addresses
  localparam [7:0] FIR_I_SHADOW  = 8'h00;
  localparam [7:0] FIR_Q_SHADOW  = 8'h08;
  localparam [7:0] WHITEN_SHADOW = 8'h10;
  localparam [7:0] FIR_I_ACTIVE  = 8'h20;
  localparam [7:0] FIR_Q_ACTIVE  = 8'h28;
  localparam [7:0] WHITEN_ACTIVE = 8'h30;
  localparam [7:0] WINDOW        = 8'h40;
  localparam [7:0] SLIPS         = 8'h41;
  localparam [7:0] LANE_INFO     = 8'h42;
  localparam [7:0] SUMS          = 8'h48;
  localparam [7:0] SUM_INFO      = 8'h4E;

  // ==========================================================================
  // Design
  // ==========================================================================

  reg          clk_core;
  wire         core_port;
  wire         scan_port;
  reg          rst_core_n;
  reg   [7:0]  rst_adc_n;
  wire  [7:0]  clk_adc;
  wire  [31:0] adc_data [0:7];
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
    .clk_core       (core_port),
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
    .scan_clk       (scan_port),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  reg     run;
  real    period_ns;
  real    core_period;
  real    core_next;
  real    scan_next;
  integer cycle;

  initial begin
    clk_core = 1'b0;
    wait (run);
    core_next = $realtime + core_period;
    forever begin
      #(core_next - $realtime);
      clk_core = 1'b1;
      core_next = core_next + core_period / 2.0;
      #(core_next - $realtime);
      clk_core = 1'b0;
      core_next = core_next + core_period / 2.0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (run);
    scan_next = $realtime + 5.0;
    forever begin
      #(scan_next - $realtime);
      scan_clk = ~scan_clk;
      scan_next = scan_next + 5.0;
    end
  end

  always @(posedge clk_core)
    cycle = cycle + 1;

  // In test mode the bench clock drives scan_clk and clk_core stands low,
  // so every bench step runs on the scan clock.
  reg test_clocks;

  assign core_port = clk_core & ~test_clocks;
  assign scan_port = test_clocks ? clk_core : scan_clk;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  reg  [31:0]  lane_ppm        [0:7];
  reg  [31:0]  lane_phase      [0:7];
  reg  [2:0]   lane_source     [0:7];
  reg  [31:0]  lane_seed       [0:7];
  reg  [31:0]  lane_skew       [0:7];
  reg  [7:0]   lane_adc_stop;
  reg  [7:0]   lane_suspend;
  reg  [3:0]   fir_taps;
  reg  [187:0] lane_next_set   [0:7];
  reg  [31:0]  lane_next_from  [0:7];
  reg  [7:0]   lane_next_toggle;
  reg  [31:0]  lane_mark       [0:7];
  reg  [1:0]   lane_window_code [0:7];
  reg  [31:0]  flat_floor;

  wire [31:0]  lane_errors     [0:7];
  wire [7:0]   lane_acquired;
  wire [7:0]   lane_blind;
  wire [31:0]  lane_first      [0:7];
  wire [31:0]  lane_first_last [0:7];
  wire [31:0]  lane_first_cycle [0:7];
  wire [7:0]   lane_mark_seen;
  wire [31:0]  lane_mark_cycle [0:7];
  wire [7:0]   lane_switch_seen;
  wire [31:0]  lane_switch_cycle [0:7];
  wire [31:0]  lane_switch_sure [0:7];
  wire [31:0]  lane_valid      [0:7];
  wire [31:0]  lane_checked    [0:7];
  wire [31:0]  lane_discards   [0:7];
  wire [31:0]  lane_holds      [0:7];
  wire [31:0]  lane_thin       [0:7];
  wire [31:0]  lane_latency    [0:7];
  wire [31:0]  lane_restart    [0:7];
  wire [511:0] lane_discard_words [0:7];
  wire [127:0] lane_saturations [0:7];
  wire [31:0]  lane_windows    [0:7];
  wire [191:0] lane_window_sums [0:7];
  wire [31:0]  lane_window_info [0:7];
  wire [31:0]  lane_window_estimate [0:7];
  wire [63:0]  lane_window_curve [0:7];
  wire [63:0]  lane_window_spread [0:7];
  wire [31:0]  lane_window_unsure [0:7];

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_lane
      rxfe_tb_lane u_lane (
        .lane              (n[2:0]),
        .run               (run),
        .cycle             (cycle),
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .rst_adc_n         (rst_adc_n[n]),
        .clk_adc           (clk_adc[n]),
        .adc_data          (adc_data[n]),
        .eq_data           (eq_data[n]),
        .eq_valid          (eq_valid[n]),
        .ppm               (lane_ppm[n]),
        .phase_sixteenths  (lane_phase[n]),
        .source            (lane_source[n]),
        .seed              (lane_seed[n]),
        .skew_64ths        (lane_skew[n]),
        .adc_stop          (lane_adc_stop[n]),
        .suspend           (lane_suspend[n]),
        .fir_taps          (fir_taps),
        .next_set          (lane_next_set[n]),
        .next_from         (lane_next_from[n]),
        .next_toggle       (lane_next_toggle[n]),
        .mark_index        (lane_mark[n]),
        .window_code       (lane_window_code[n]),
        .flat_floor        (flat_floor),
        .error_count       (lane_errors[n]),
        .acquired          (lane_acquired[n]),
        .blind             (lane_blind[n]),
        .first_word        (lane_first[n]),
        .first_word_last   (lane_first_last[n]),
        .first_valid_cycle (lane_first_cycle[n]),
        .mark_seen         (lane_mark_seen[n]),
        .mark_cycle        (lane_mark_cycle[n]),
        .switch_seen       (lane_switch_seen[n]),
        .switch_cycle      (lane_switch_cycle[n]),
        .switch_sure_cycle (lane_switch_sure[n]),
        .valid_count       (lane_valid[n]),
        .checked_count     (lane_checked[n]),
        .discard_count     (lane_discards[n]),
        .hold_count        (lane_holds[n]),
        .thin_discard_count (lane_thin[n]),
        .latency_max_ps    (lane_latency[n]),
        .restart_max       (lane_restart[n]),
        .discard_words     (lane_discard_words[n]),
        .saturations       (lane_saturations[n]),
        .windows_done      (lane_windows[n]),
        .window_sums       (lane_window_sums[n]),
        .window_info       (lane_window_info[n]),
        .window_estimate   (lane_window_estimate[n]),
        .window_curve      (lane_window_curve[n]),
        .window_spread     (lane_window_spread[n]),
        .window_unsure     (lane_window_unsure[n])
      );
    end
  endgenerate

  // ==========================================================================
  // Errors
  // ==========================================================================

  integer errors;
  string  test_name;
  string  phase;
  integer seed;
  integer lane;

  function automatic integer total_errors();
    integer i;
    integer sum;
    begin
      sum = errors;
      for (i = 0; i < 8; i = i + 1)
        sum = sum + lane_errors[i];
      total_errors = sum;
    end
  endfunction

  reg finishing;

  task finish_run;
    begin
      if (finishing)
        $finish;
      finishing = 1'b1;
      if (total_errors() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", total_errors());
      $finish;
    end
  endtask

  task fail(input string text);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d, %0s: %0s", cycle, phase, text);
    end
  endtask

  task check_word(input string name, input [31:0] got, input [31:0] want);
    begin
      if (got !== want) begin
        errors = errors + 1;
        $display("ERROR cycle %0d, %0s: %0s read %h, expected %h", cycle, phase, name, got, want);
      end
    end
  endtask

  always @(negedge clk_core)
    if (run && total_errors() >= MAX_ERRORS)
      finish_run;

  task watchdog(input integer cycles);
    begin
      fork
        begin
          #(cycles * period_ns);
          $display("ERROR watchdog: %0s did not finish in %0d cycles, stopped in %0s with %0d words unsent and %0d responses outstanding",
                   test_name, cycles, phase, link_tail - link_head, expect_tail - expect_head);
          if (expect_head != expect_tail)
            $display("       oldest request %h, %0d of its response words taken",
                     expect_request[expect_head % EXPECT_DEPTH], packet_count);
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

  task wait_until(input integer target_cycle);
    begin
      while (cycle < target_cycle)
        @(negedge clk_core);
    end
  endtask

  reg [31:0] random_state;

  function automatic [31:0] draw(input integer low, input integer high);
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      draw = low + (random_state % (high - low + 1));
    end
  endfunction

  // ==========================================================================
  // Reset watch
  // ==========================================================================

  integer reset_edges;

  // test_mode holds every synchronized reset released
  wire core_reset_on = rst_core_n !== 1'b1 && test_mode !== 1'b1;

  always @(posedge clk_core)
    reset_edges = core_reset_on ? reset_edges + 1 : 0;

  always @(negedge clk_core) begin
    if (run && core_reset_on && reset_edges >= RESET_ACTS) begin
      if (mgmt_in_ready !== 1'b0)
        fail("mgmt_in_ready not low while the core reset is asserted");
      if (mgmt_out_valid !== 1'b0)
        fail("mgmt_out_valid not low while the core reset is asserted");
      if (eq_valid !== 8'd0)
        fail("eq_valid not low while the core reset is asserted");
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  reg  [31:0]  model_control;
  reg  [31:0]  model_flat;
  reg  [31:0]  model_eig;
  reg  [31:0]  model_target;
  reg  [31:0]  model_status;
  reg  [31:0]  model_update;
  reg  [31:0]  model_rejects  [0:7];
  reg  [31:0]  model_estimate [0:7];
  reg          results_known;
  reg  [187:0] model_shadow   [0:7];
  reg  [187:0] model_active   [0:7];
  reg  [187:0] burst_set      [0:7];
  reg  [7:0]   sets_known;
  reg  [7:0]   burst_pending;
  reg  [1:0]   model_window   [0:7];
  reg  [31:0]  model_sums     [0:55];
  reg  [7:0]   sums_known;

  function automatic [187:0] reset_set();
    reg [187:0] set;
    begin
      set = 188'd0;
      set[10 * ((fir_taps - 1) / 2) +: 10] = 10'd256;
      set[70 + 10 * ((fir_taps - 1) / 2) +: 10] = 10'd256;
      set[140 +: 12] = 12'd256;
      set[176 +: 12] = 12'd256;
      reset_set = set;
    end
  endfunction

  function automatic [31:0] tap_word(input [187:0] set, input integer bank, input integer k);
    begin
      if (bank == 2)
        tap_word = {{20{set[140 + 12 * k + 11]}}, set[140 + 12 * k +: 12]};
      else
        tap_word = {{22{set[70 * bank + 10 * k + 9]}}, set[70 * bank + 10 * k +: 10]};
    end
  endfunction

  // Word at offset 0x00 to 0x13 of a shadow or active bank
  function automatic [31:0] set_register(input [187:0] set, input [7:0] offset);
    begin
      if (offset < 8'h08)
        set_register = tap_word(set, 0, offset);
      else if (offset < 8'h10)
        set_register = tap_word(set, 1, offset - 8'h08);
      else
        set_register = tap_word(set, 2, offset - 8'h10);
    end
  endfunction

  task model_reset;
    integer i;
    begin
      model_control = 32'd1;
      model_flat = 32'd1;
      model_eig = 32'd1;
      model_target = 32'd128;
      model_status = 32'd0;
      model_update = 32'd0;
      results_known = 1'b1;
      for (i = 0; i < 8; i = i + 1) begin
        model_rejects[i] = 32'd0;
        model_estimate[i] = 32'd0;
        model_shadow[i] = reset_set();
        model_active[i] = reset_set();
        burst_set[i] = reset_set();
        model_window[i] = 2'd0;
      end
      for (i = 0; i < 56; i = i + 1)
        model_sums[i] = 32'd0;
      sets_known = 8'hff;
      burst_pending = 8'h00;
      sums_known = 8'hff;
    end
  endtask

  function automatic lane_automatic(input integer which_lane);
    begin
      lane_automatic = model_control[0] && !model_control[8 + which_lane];
    end
  endfunction

  function automatic lane_readable(input [7:0] address);
    begin
      lane_readable = address < fir_taps
                      || (address >= FIR_Q_SHADOW && address < FIR_Q_SHADOW + fir_taps)
                      || (address >= WHITEN_SHADOW && address <= WHITEN_SHADOW + 8'd3)
                      || (address >= FIR_I_ACTIVE && address < FIR_I_ACTIVE + fir_taps)
                      || (address >= FIR_Q_ACTIVE && address < FIR_Q_ACTIVE + fir_taps)
                      || (address >= WHITEN_ACTIVE && address <= WHITEN_ACTIVE + 8'd3)
                      || (address >= WINDOW && address <= LANE_INFO)
                      || (address >= SUMS && address <= SUM_INFO);
    end
  endfunction

  function automatic lane_writable(input [7:0] address);
    begin
      lane_writable = address < fir_taps
                      || (address >= FIR_Q_SHADOW && address < FIR_Q_SHADOW + fir_taps)
                      || (address >= WHITEN_SHADOW && address <= WHITEN_SHADOW + 8'd3)
                      || address == WINDOW;
    end
  endfunction

  function automatic top_readable(input [7:0] address);
    begin
      top_readable = address <= UPDATE_CYCLES || (address >= REJECTS && address <= ESTIMATE + 8'd7)
                     || address == BLOCK_INFO;
    end
  endfunction

  function automatic top_writable(input [7:0] address);
    begin
      top_writable = address <= STATUS;
    end
  endfunction

  // Expected read data. care is low where the bench cannot know the word,
  // other holds the word after a burst that may land first.
  reg [31:0] model_word;
  reg [31:0] other_word;
  reg        model_care;

  task model_read(input [3:0] target, input [7:0] address);
    integer which;
    begin
      model_care = 1'b1;
      model_word = 32'd0;
      if (target == TOP) begin
        if (address == CONTROL)
          model_word = model_control;
        else if (address == FLAT_FLOOR)
          model_word = model_flat;
        else if (address == EIG_FLOOR)
          model_word = model_eig;
        else if (address == TARGET)
          model_word = model_target;
        else if (address == STATUS) begin
          model_word = model_status;
          model_care = results_known;
        end else if (address == UPDATE_CYCLES) begin
          model_word = model_update;
          model_care = results_known;
        end else if (address >= REJECTS && address < ESTIMATE) begin
          model_word = model_rejects[address - REJECTS];
          model_care = results_known;
        end else if (address >= ESTIMATE && address < ESTIMATE + 8'd8) begin
          model_word = model_estimate[address - ESTIMATE];
          model_care = results_known;
        end else
          model_word = {24'd0, 4'd7, fir_taps};
        other_word = model_word;
      end else begin
        which = target;
        if (address < FIR_I_ACTIVE) begin
          model_word = set_register(model_shadow[which], address);
          other_word = set_register(burst_set[which], address);
          model_care = sets_known[which];
        end else if (address < WINDOW) begin
          model_word = set_register(model_active[which], address - FIR_I_ACTIVE);
          other_word = set_register(burst_set[which], address - FIR_I_ACTIVE);
          model_care = sets_known[which];
        end else begin
          if (address == WINDOW)
            model_word = {30'd0, model_window[which]};
          else if (address == SLIPS)
            model_care = 1'b0;
          else if (address == LANE_INFO)
            model_word = {28'd0, fir_taps};
          else begin
            model_word = model_sums[7 * which + address - SUMS];
            model_care = sums_known[which];
          end
          other_word = model_word;
        end
      end
    end
  endtask

  reg [31:0] payload [0:15];

  task model_write(input [3:0] target, input [7:0] address, input integer words);
    integer i;
    integer which;
    reg [7:0] a;
    reg [31:0] d;
    begin
      for (i = 0; i < words; i = i + 1) begin
        a = address + i[7:0];
        d = payload[i];
        if (target == TOP) begin
          if (a == CONTROL)
            model_control = d & 32'h0000_ff01;
          else if (a == FLAT_FLOOR)
            model_flat = d;
          else if (a == EIG_FLOOR)
            model_eig = d;
          else if (a == TARGET)
            model_target = {22'd0, d[9:0]};
          else
            model_status = model_status & ~{16'd0, d[15:0]};
        end else begin
          which = target;
          if (a < FIR_Q_SHADOW)
            model_shadow[which][10 * a +: 10] = d[9:0];
          else if (a < WHITEN_SHADOW)
            model_shadow[which][70 + 10 * (a - FIR_Q_SHADOW) +: 10] = d[9:0];
          else if (a < FIR_I_ACTIVE)
            model_shadow[which][140 + 12 * (a - WHITEN_SHADOW) +: 12] = d[11:0];
          else
            model_window[which] = d[1:0];
        end
      end
    end
  endtask

  // ==========================================================================
  // Management link
  // ==========================================================================

  localparam integer LINK_DEPTH   = 4096;
  localparam integer EXPECT_DEPTH = 512;
  localparam integer TAGS         = 1024;

  // Words to send, with the header of each packet marked
  reg  [31:0] link_word     [0:LINK_DEPTH-1];
  reg         link_start    [0:LINK_DEPTH-1];
  reg         link_seen     [0:LINK_DEPTH-1];
  integer     link_head;
  integer     link_tail;
  reg         link_hold;
  reg         link_reset;
  integer     link_gap;
  reg         in_ready_seen;

  // Responses expected, in request order
  reg  [31:0] expect_header [0:EXPECT_DEPTH-1];
  reg  [31:0] expect_data   [0:EXPECT_DEPTH*16-1];
  reg  [31:0] expect_other  [0:EXPECT_DEPTH*16-1];
  reg  [15:0] expect_care   [0:EXPECT_DEPTH-1];
  reg         expect_either [0:EXPECT_DEPTH-1];
  integer     expect_tag    [0:EXPECT_DEPTH-1];
  reg  [31:0] expect_request [0:EXPECT_DEPTH-1];
  integer     expect_head;
  integer     expect_tail;

  // Responses kept for the checks that read them
  reg  [31:0] kept_word     [0:TAGS*17-1];
  reg         kept_ready    [0:TAGS-1];
  integer     kept_cycle    [0:TAGS-1];
  integer     tag_next;

  reg  [31:0] packet_word   [0:16];
  integer     packet_count;
  integer     packet_length;

  integer     out_mode;
  integer     out_percent;
  integer     stall_left;
  reg         stall_on;
  reg         out_hold;
  reg  [31:0] out_held;

  integer     stream_in;
  integer     stream_out;
  integer     cover_in  [0:SLOTS-1];
  integer     cover_out [0:SLOTS-1];
  integer     requests_sent;

  reg  [31:0] rx_word [0:15];
  reg  [1:0]  rx_status;

  // Sender: a word goes out at a negedge and holds until the edge that takes it
  always @(negedge clk_core) begin : sender
    reg taken;
    if (run) begin
      taken = mgmt_in_valid && in_ready_seen;
      if (taken) begin
        if (link_seen[link_head % LINK_DEPTH])
          cover_in[stream_in % SLOTS] = cover_in[stream_in % SLOTS] + 1;
        link_head = link_head + 1;
        stream_in = stream_in + 1;
      end
      if (link_hold || link_head == link_tail)
        mgmt_in_valid = 1'b0;
      else if (mgmt_in_valid && !taken) begin
        // data holds
      end else if (link_gap > 0 && draw(0, 99) < link_gap)
        mgmt_in_valid = 1'b0;
      else begin
        mgmt_in_valid = 1'b1;
        mgmt_in_data = link_word[link_head % LINK_DEPTH];
      end
      in_ready_seen = mgmt_in_ready === 1'b1;
    end
  end

  task finish_packet;
    integer slot;
    integer i;
    integer data_words;
    reg     fits_model;
    reg     fits_other;
    integer first_bad;
    begin
      slot = expect_head % EXPECT_DEPTH;
      data_words = packet_length - 1;
      if (packet_word[0] !== expect_header[slot]) begin
        $display("       request %h: response header %h, expected %h", expect_request[slot],
                 packet_word[0], expect_header[slot]);
        fail("response header differs from the request's expected response");
      end else begin
        fits_model = 1'b1;
        fits_other = expect_either[slot];
        first_bad = -1;
        for (i = 0; i < data_words; i = i + 1)
          if (expect_care[slot][i]) begin
            if (packet_word[i + 1] !== expect_data[slot * 16 + i]) begin
              fits_model = 1'b0;
              if (first_bad < 0)
                first_bad = i;
            end
            if (packet_word[i + 1] !== expect_other[slot * 16 + i])
              fits_other = 1'b0;
          end
        if (!fits_model && !fits_other) begin
          $display("       request %h: word %0d read %h, expected %h%0s", expect_request[slot],
                   first_bad, packet_word[first_bad + 1], expect_data[slot * 16 + first_bad],
                   expect_either[slot] ? $sformatf(" or %h", expect_other[slot * 16 + first_bad]) : "");
          fail("read data differs from the register model");
        end
      end
      if (expect_tag[slot] >= 0) begin
        for (i = 0; i < packet_length; i = i + 1)
          kept_word[expect_tag[slot] * 17 + i] = packet_word[i];
        kept_cycle[expect_tag[slot]] = cycle;
        kept_ready[expect_tag[slot]] = 1'b1;
      end
      expect_head = expect_head + 1;
    end
  endtask

  task take_response(input [31:0] word);
    begin
      if (packet_count == 0) begin
        if (expect_head == expect_tail) begin
          $display("       word %h", word);
          fail("response word with no request outstanding");
        end else begin
          packet_word[0] = word;
          packet_length = 1;
          if (word[31:28] == 4'h9 && word[9:8] == DONE)
            packet_length = word[23:20] + 2;
          packet_count = 1;
        end
      end else begin
        packet_word[packet_count] = word;
        packet_count = packet_count + 1;
      end
      if (packet_count > 0 && packet_count == packet_length) begin
        finish_packet;
        packet_count = 0;
      end
    end
  endtask

  // Receiver: a word is taken on the edge after a negedge with valid and ready
  always @(negedge clk_core) begin
    if (run) begin
      if (out_mode == 0)
        mgmt_out_ready = 1'b1;
      else if (out_mode == 1)
        mgmt_out_ready = draw(0, 99) < out_percent;
      else begin
        if (stall_left <= 0) begin
          stall_on = !stall_on;
          stall_left = stall_on ? draw(20, 160) : draw(4, 60);
        end
        stall_left = stall_left - 1;
        mgmt_out_ready = !stall_on;
      end

      if (out_hold && !link_reset && !core_reset_on) begin
        if (mgmt_out_valid !== 1'b1 || mgmt_out_data !== out_held)
          fail("mgmt_out_data changed or mgmt_out_valid fell before ready");
      end
      out_hold = mgmt_out_valid === 1'b1 && !mgmt_out_ready;
      out_held = mgmt_out_data;

      if (link_reset || core_reset_on)
        out_hold = 1'b0;
      else if (mgmt_out_valid === 1'b1 && mgmt_out_ready) begin
        if (expect_head != expect_tail
            && (packet_count == 0 || expect_care[expect_head % EXPECT_DEPTH][packet_count - 1]))
          cover_out[stream_out % SLOTS] = cover_out[stream_out % SLOTS] + 1;
        take_response(mgmt_out_data);
        stream_out = stream_out + 1;
      end else if (mgmt_out_valid !== 1'b0 && mgmt_out_valid !== 1'b1)
        fail("mgmt_out_valid unknown");
    end
  end

  function automatic [31:0] header(input [3:0] op, input [3:0] target,
                                   input [3:0] count, input [7:0] address);
    begin
      header = {op, target, count, 10'd0, 2'd0, address};
    end
  endfunction

  function automatic integer new_tag();
    begin
      new_tag = tag_next;
      kept_ready[tag_next] = 1'b0;
      tag_next = (tag_next + 1) % TAGS;
    end
  endfunction

  // One request in arrival order: the expected response from the model,
  // then the model's update and the words to send. A write's data words
  // are in payload. The work runs in one process, so that each call stays
  // small once Verilator has inlined it.
  reg         blind_read;
  reg  [3:0]  issue_op;
  reg  [3:0]  issue_target;
  integer     issue_words;
  reg  [7:0]  issue_address;
  integer     issue_tag;
  reg         issue_seen;
  integer     issue_count;
  integer     issue_done;

  task issue(input [3:0] op, input [3:0] target, input integer words, input [7:0] address,
             input integer tag, input reg seen);
    begin
      issue_op = op;
      issue_target = target;
      issue_words = words;
      issue_address = address;
      issue_tag = tag;
      issue_seen = seen;
      issue_count = issue_count + 1;
      wait (issue_done == issue_count);
    end
  endtask

  always begin : issuer
    integer    slot;
    integer    i;
    integer    sent_words;
    reg  [3:0] op;
    reg  [3:0] target;
    integer    words;
    reg  [7:0] address;
    reg  [3:0] count;
    reg  [1:0] status;
    reg        fine;
    reg        touches_shadow;
    reg  [7:0] a;
    wait (issue_count != issue_done);
    op = issue_op;
    target = issue_target;
    words = issue_words;
    address = issue_address;
    // Beyond two buffers of words the stream only runs further ahead of the
    // design, which would blur the window ends the rounds are timed from.
    while (link_tail - link_head > 40 || expect_tail - expect_head > 24)
      @(negedge clk_core);

    count = op == OP_COMMIT ? 4'd0 : words[3:0] - 4'd1;
    if (op < OP_READ || op > OP_COMMIT || target > TOP || (op == OP_COMMIT && target == TOP))
      status = FAILED;
    else if (op == OP_COMMIT)
      status = lane_automatic(target) ? REFUSED : DONE;
    else begin
      fine = 1'b1;
      touches_shadow = 1'b0;
      for (i = 0; i < words; i = i + 1) begin
        a = address + i[7:0];
        if (target == TOP)
          fine = fine && (op == OP_READ ? top_readable(a) : top_writable(a));
        else begin
          fine = fine && (op == OP_READ ? lane_readable(a) : lane_writable(a));
          touches_shadow = touches_shadow || a <= WHITEN_SHADOW + 8'd3;
        end
      end
      if (!fine)
        status = FAILED;
      else if (op == OP_WRITE && target != TOP && touches_shadow && lane_automatic(target))
        status = REFUSED;
      else
        status = DONE;
    end

    // Expected response
    slot = expect_tail % EXPECT_DEPTH;
    expect_request[slot] = header(op, target, count, address);
    expect_header[slot] = {op | 4'h8, target, count, 10'd0, status, address};
    expect_tag[slot] = issue_tag;
    expect_either[slot] = 1'b0;
    expect_care[slot] = 16'd0;
    if (op == OP_READ && status == DONE) begin
      for (i = 0; i < words; i = i + 1) begin
        model_read(target, address + i[7:0]);
        expect_data[slot * 16 + i] = model_word;
        expect_other[slot * 16 + i] = other_word;
        expect_care[slot][i] = model_care && !blind_read;
      end
      if (target != TOP && burst_pending[target] && address < WINDOW)
        expect_either[slot] = 1'b1;
    end
    expect_tail = expect_tail + 1;

    // Model update
    if (status == DONE && op == OP_WRITE)
      model_write(target, address, words);
    if (status == DONE && op == OP_COMMIT)
      model_active[target] = model_shadow[target];

    // Words, a write's data also after a refusal or error
    sent_words = (op == OP_WRITE) ? count + 1 : 0;
    link_word[link_tail % LINK_DEPTH] = expect_request[slot];
    link_start[link_tail % LINK_DEPTH] = 1'b1;
    link_seen[link_tail % LINK_DEPTH] = 1'b1;
    for (i = 0; i < sent_words; i = i + 1) begin
      link_word[(link_tail + 1 + i) % LINK_DEPTH] = payload[i];
      link_start[(link_tail + 1 + i) % LINK_DEPTH] = 1'b0;
      link_seen[(link_tail + 1 + i) % LINK_DEPTH] = issue_seen;
    end
    link_tail = link_tail + 1 + sent_words;
    requests_sent = requests_sent + 1;
    rx_status = status;
    issue_done = issue_done + 1;
  end

  task link_drain(input integer limit);
    integer deadline;
    begin
      deadline = cycle + limit;
      while ((link_head != link_tail || expect_head != expect_tail) && cycle < deadline)
        @(negedge clk_core);
      if (link_head != link_tail || expect_head != expect_tail) begin
        $display("       %0d words unsent, %0d responses outstanding", link_tail - link_head,
                 expect_tail - expect_head);
        fail("management link did not drain");
        finish_run;
      end
    end
  endtask

  // Request and response in one call
  task ask(input [3:0] op, input [3:0] target, input integer words, input [7:0] address);
    integer tag;
    integer i;
    integer deadline;
    begin
      tag = new_tag();
      issue(op, target, words, address, tag, 1'b1);
      deadline = cycle + 20000;
      while (!kept_ready[tag] && cycle < deadline)
        @(negedge clk_core);
      if (!kept_ready[tag]) begin
        fail("no response to a request");
        finish_run;
      end
      rx_status = kept_word[tag * 17][9:8];
      for (i = 0; i < 16; i = i + 1)
        rx_word[i] = kept_word[tag * 17 + 1 + i];
    end
  endtask

  task read_now(input [3:0] target, input [7:0] address, input integer words);
    begin
      ask(OP_READ, target, words, address);
    end
  endtask

  // Drops what the link holds when the core reset is asserted
  task link_flush;
    begin
      link_hold = 1'b1;
      link_reset = 1'b1;
      link_head = link_tail;
      mgmt_in_valid = 1'b0;
      expect_head = expect_tail;
      packet_count = 0;
      out_hold = 1'b0;
    end
  endtask

  // After the traffic thread is stopped: a request it left with the issuer
  // goes too
  task link_quiesce;
    begin
      link_flush;
      while (issue_done != issue_count) begin
        @(negedge clk_core);
        link_flush;
      end
      link_flush;
    end
  endtask

  task link_restart;
    integer i;
    begin
      stream_in = 0;
      stream_out = 0;
      link_reset = 1'b0;
      link_hold = 1'b0;
    end
  endtask

  task clear_cover;
    integer i;
    begin
      for (i = 0; i < SLOTS; i = i + 1) begin
        cover_in[i] = 0;
        cover_out[i] = 0;
      end
    end
  endtask

  // Checked words at each stream position modulo 17, the depth of both
  // buffers, since the last reset release
  task report_cover(input integer least);
    integer i;
    integer low_in;
    integer low_out;
    begin
      low_in = cover_in[0];
      low_out = cover_out[0];
      for (i = 1; i < SLOTS; i = i + 1) begin
        if (cover_in[i] < low_in)
          low_in = cover_in[i];
        if (cover_out[i] < low_out)
          low_out = cover_out[i];
      end
      $display("%0s: %0d requests, checked words per position modulo 17: at least %0d in, %0d out",
               phase, requests_sent, low_in, low_out);
      if (low_in < least || low_out < least)
        fail("a buffer position saw too few checked words");
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Chances in percent, applied in this order
  integer share_top_read;
  integer share_top_write;
  integer share_lane_read;
  integer share_lane_write;
  integer share_commit;
  integer share_error;
  integer share_readback;

  // Register values the traffic must keep (update rounds)
  reg     keep_floors;
  reg     keep_control;
  reg     free_manual;
  reg     keep_window;
  reg     checked_commits;
  reg     sums_reads;

  task traffic_defaults;
    begin
      share_top_read = 15;
      share_top_write = 15;
      share_lane_read = 30;
      share_lane_write = 20;
      share_commit = 8;
      share_error = 6;
      share_readback = 70;
      keep_floors = 1'b0;
      keep_control = 1'b0;
      free_manual = 1'b0;
      keep_window = 1'b0;
      checked_commits = 1'b0;
      sums_reads = 1'b1;
    end
  endtask

  function automatic [31:0] random_word();
    reg [31:0] high;
    begin
      high = draw(0, 65535);
      random_word = {high[15:0], 16'd0} | draw(0, 65535);
    end
  endfunction

  task top_write_data(input [7:0] address, input integer words);
    integer i;
    reg [7:0] a;
    begin
      for (i = 0; i < words; i = i + 1) begin
        a = address + i[7:0];
        payload[i] = random_word();
        if (a == CONTROL) begin
          if (free_manual)
            payload[i] = {payload[i][31:9], 1'b0, payload[i][7:1], 1'b0};
          else if (keep_control)
            payload[i] = (payload[i] & 32'hffff_00fe) | model_control;
          else if (draw(0, 3) == 0)
            payload[i] = 32'd1;
        end else if (a == FLAT_FLOOR && keep_floors)
          payload[i] = model_flat;
        else if (a == EIG_FLOOR && keep_floors)
          payload[i] = model_eig;
        else if (a == TARGET && keep_floors)
          payload[i] = {payload[i][31:10], model_target[9:0]};
        else if (a == STATUS && !results_known)
          payload[i] = {payload[i][31:16], 16'd0};
      end
    end
  endtask

  task lane_write_data(input integer which_lane, input [7:0] address, input integer words);
    integer i;
    begin
      for (i = 0; i < words; i = i + 1) begin
        payload[i] = random_word();
        if (address + i[7:0] == WINDOW && keep_window)
          payload[i] = {payload[i][31:2], model_window[which_lane]};
      end
    end
  endtask

  task lane_range(input integer bank, output [7:0] address, output integer words);
    integer size;
    reg [7:0] base;
    begin
      case (bank)
        0:       begin base = FIR_I_SHADOW;  size = fir_taps; end
        1:       begin base = FIR_Q_SHADOW;  size = fir_taps; end
        2:       begin base = WHITEN_SHADOW; size = 4; end
        3:       begin base = FIR_I_ACTIVE;  size = fir_taps; end
        4:       begin base = FIR_Q_ACTIVE;  size = fir_taps; end
        5:       begin base = WHITEN_ACTIVE; size = 4; end
        6:       begin base = WINDOW;        size = 3; end
        default: begin base = SUMS;          size = 7; end
      endcase
      address = base + draw(0, size - 1);
      words = draw(1, size - (address - base));
    end
  endtask

  task random_error;
    integer pick;
    integer i;
    reg [3:0] op;
    begin
      pick = draw(0, 9);
      for (i = 0; i < 16; i = i + 1)
        payload[i] = random_word();
      case (pick)
        0: begin
          op = draw(0, 1) ? 4'd0 : draw(4, 15);
          issue(op, draw(0, 8), draw(1, 4), draw(0, 3), -1, 1'b1);
        end
        1: issue(draw(1, 3), draw(9, 15), draw(1, 5), draw(0, 4), -1, 1'b0);
        2: issue(OP_COMMIT, TOP, 1, 8'h00, -1, 1'b1);
        3: issue(OP_READ, draw(0, 7), fir_taps + 1, draw(0, 1) ? FIR_I_SHADOW : FIR_Q_ACTIVE, -1, 1'b1);
        4: issue(OP_READ, draw(0, 7), 1, draw(0, 1) ? 8'h14 : draw(8'h43, 8'h47), -1, 1'b1);
        5: issue(OP_WRITE, draw(0, 7), draw(1, 2), draw(0, 1) ? FIR_I_ACTIVE : SLIPS, -1, 1'b0);
        6: issue(OP_WRITE, draw(0, 7), 16, draw(0, 1) ? FIR_I_SHADOW : FIR_I_ACTIVE, -1, 1'b0);
        7: issue(OP_READ, draw(0, 7), 16, FIR_I_SHADOW, -1, 1'b1);
        8: issue(OP_READ, TOP, 2, draw(0, 1) ? UPDATE_CYCLES : ESTIMATE + 8'd7, -1, 1'b1);
        default: issue(OP_WRITE, TOP, 2, draw(0, 1) ? UPDATE_CYCLES : STATUS, -1, 1'b0);
      endcase
    end
  endtask

  // Commit with the lane checker told of the new set, one at a time
  task checked_commit(input integer which_lane);
    integer first;
    reg     changed;
    begin
      link_drain(4000);
      changed = model_shadow[which_lane] != model_active[which_lane];
      if (changed)
        stage_set(which_lane, model_shadow[which_lane], 0);
      issue(OP_COMMIT, which_lane[3:0], 1, 8'h00, -1, 1'b1);
      link_drain(4000);

      // An idle or constant lane can give the same output with both sets
      if (changed && !lane_blind[which_lane]) begin
        first = cycle;
        while (!lane_switch_seen[which_lane] && cycle < first + 40)
          @(negedge clk_core);
        if (!lane_switch_seen[which_lane])
          fail($sformatf("lane %0d: committed set not seen at the output", which_lane));
      end
    end
  endtask

  task random_request;
    integer   pick;
    integer   i;
    integer   which;
    integer   words;
    reg [7:0] address;
    reg [1:0] status;
    begin
      pick = draw(0, 99);
      which = draw(0, 7);
      if (pick < share_top_read) begin
        case (draw(0, 3))
          0, 1: begin
            address = draw(0, 5);
            words = draw(1, 6 - address);
          end
          2: begin
            address = REJECTS + draw(0, 15);
            words = draw(1, 16 - (address - REJECTS));
          end
          default: begin
            address = BLOCK_INFO;
            words = 1;
          end
        endcase
        issue(OP_READ, TOP, words, address, -1, 1'b1);
      end else if (pick < share_top_read + share_top_write) begin
        address = draw(0, 4);
        words = draw(1, 5 - address);
        top_write_data(address, words);
        issue(OP_WRITE, TOP, words, address, -1, 1'b0);
        if (draw(0, 99) < share_readback) begin
          for (i = 0; i < words; i = i + 1)
            link_seen[(link_tail - words + i) % LINK_DEPTH] = 1'b1;
          issue(OP_READ, TOP, words, address, -1, 1'b1);
        end
      end else if (pick < share_top_read + share_top_write + share_lane_read) begin
        lane_range(draw(0, sums_reads ? 7 : 6), address, words);
        issue(OP_READ, which[3:0], words, address, -1, 1'b1);
      end else if (pick < share_top_read + share_top_write + share_lane_read + share_lane_write) begin
        case (draw(0, 3))
          0: lane_range(0, address, words);
          1: lane_range(1, address, words);
          2: lane_range(2, address, words);
          default: begin
            address = WINDOW;
            words = 1;
          end
        endcase
        lane_write_data(which, address, words);
        issue(OP_WRITE, which[3:0], words, address, -1, 1'b0);
        status = rx_status;
        if (status == DONE && draw(0, 99) < share_readback) begin
          for (i = 0; i < words; i = i + 1)
            link_seen[(link_tail - words + i) % LINK_DEPTH] = 1'b1;
          issue(OP_READ, which[3:0], words, address, -1, 1'b1);
        end
      end else if (pick < share_top_read + share_top_write + share_lane_read + share_lane_write
                          + share_commit) begin
        if (checked_commits && !lane_automatic(which))
          checked_commit(which);
        else
          issue(OP_COMMIT, which[3:0], 1, 8'h00, -1, 1'b1);
      end else if (pick < share_top_read + share_top_write + share_lane_read + share_lane_write
                          + share_commit + share_error)
        random_error;
      else begin
        // Every lane in turn, back to back
        for (which = 0; which < 9; which = which + 1) begin
          if (which == 8)
            issue(OP_READ, TOP, 4, CONTROL, -1, 1'b1);
          else
            issue(OP_READ, which[3:0], 1, WINDOW, -1, 1'b1);
        end
      end
    end
  endtask

  task traffic(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        random_request;
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task stage_set(input integer which_lane, input [187:0] set, input integer from);
    begin
      lane_next_set[which_lane] = set;
      lane_next_from[which_lane] = from;
      lane_next_toggle[which_lane] = ~lane_next_toggle[which_lane];
    end
  endtask

  task read_block_info;
    begin
      blind_read = 1'b1;
      read_now(TOP, BLOCK_INFO, 1);
      blind_read = 1'b0;
      if (rx_word[0][31:8] != 24'd0 || rx_word[0][7:4] != 4'd7
          || !(rx_word[0][3:0] == 4'd3 || rx_word[0][3:0] == 4'd5 || rx_word[0][3:0] == 4'd7)) begin
        check_word("BLOCK_INFO", rx_word[0], 32'h73);
        finish_run;
      end
      fir_taps = rx_word[0][3:0];
    end
  endtask

  task start_run;
    begin
      run = 1'b1;
      wait_cycles(20);
      rst_adc_n = 8'hff;
      wait_cycles(2);
      rst_core_n = 1'b1;
      link_restart;
      read_block_info;
      model_reset;
    end
  endtask

  task wait_acquired(input integer limit);
    integer deadline;
    begin
      deadline = cycle + limit;
      while (lane_acquired != 8'hff && cycle < deadline)
        @(negedge clk_core);
      if (lane_acquired != 8'hff)
        fail("a lane gave no valid word after the core reset");
    end
  endtask

  // SLIPS against the lane checker's own counts, which trail by the pipeline
  task check_slips(input integer which_lane);
    integer low_discards;
    integer low_holds;
    begin
      low_discards = lane_discards[which_lane];
      low_holds = lane_holds[which_lane];
      blind_read = 1'b1;
      read_now(which_lane[3:0], SLIPS, 1);
      blind_read = 1'b0;
      wait_cycles(16);
      low_holds = low_holds - lane_thin[which_lane];
      if (low_holds < 0)
        low_holds = 0;
      if (rx_word[0][15:0] < low_discards || rx_word[0][15:0] > lane_discards[which_lane]
          || rx_word[0][31:16] < low_holds || rx_word[0][31:16] > lane_holds[which_lane]) begin
        $display("       lane %0d SLIPS %h, output shows %0d to %0d discards, %0d to %0d holds",
                 which_lane, rx_word[0], low_discards, lane_discards[which_lane],
                 low_holds, lane_holds[which_lane]);
        fail("SLIPS differs from the slips seen at the output");
      end
    end
  endtask

  // Every register of the map against the model, which holds reset values
  // right after model_reset
  task check_registers;
    integer i;
    begin
      issue(OP_READ, TOP, 6, CONTROL, -1, 1'b1);
      issue(OP_READ, TOP, 16, REJECTS, -1, 1'b1);
      issue(OP_READ, TOP, 1, BLOCK_INFO, -1, 1'b1);
      for (i = 0; i < 8; i = i + 1) begin
        issue(OP_READ, i[3:0], fir_taps, FIR_I_SHADOW, -1, 1'b1);
        issue(OP_READ, i[3:0], fir_taps, FIR_Q_SHADOW, -1, 1'b1);
        issue(OP_READ, i[3:0], 4, WHITEN_SHADOW, -1, 1'b1);
        issue(OP_READ, i[3:0], fir_taps, FIR_I_ACTIVE, -1, 1'b1);
        issue(OP_READ, i[3:0], fir_taps, FIR_Q_ACTIVE, -1, 1'b1);
        issue(OP_READ, i[3:0], 4, WHITEN_ACTIVE, -1, 1'b1);
        issue(OP_READ, i[3:0], 3, WINDOW, -1, 1'b1);
        issue(OP_READ, i[3:0], 7, SUMS, -1, 1'b1);
      end
      link_drain(4000);
    end
  endtask

  // Core reset asserted at eighths of a period after a negedge, placed in
  // the middle of a request packet (place 1) or of a response (place 2)
  localparam integer IN_REQUEST  = 1;
  localparam integer IN_RESPONSE = 2;

  reg [7:0] resume_lanes;

  task core_reset(input integer eighths, input integer length, input integer place);
    integer deadline;
    begin
      deadline = cycle + 2000;
      @(negedge clk_core);
      if (place == IN_REQUEST) begin
        while (!(mgmt_in_valid && !link_start[link_head % LINK_DEPTH] && link_head != link_tail)
               && cycle < deadline)
          @(negedge clk_core);
        if (cycle >= deadline)
          fail("no request packet in flight to reset in");
      end else if (place == IN_RESPONSE) begin
        while (!(packet_count > 0 && packet_length - packet_count >= 2 && !mgmt_out_ready)
               && cycle < deadline)
          @(negedge clk_core);
        if (cycle >= deadline)
          fail("no response in flight to reset in");
      end
      #(eighths * period_ns / 8.0);
      $display("%0s: core reset at cycle %0d, %0d request words queued, response word %0d of %0d",
               phase, cycle, link_tail - link_head, packet_count, packet_length);
      rst_core_n = 1'b0;
      link_flush;

      // Suspended lane checkers start again from this reset
      #(2 * period_ns);
      lane_suspend = lane_suspend & ~resume_lanes;
      #((length - 2) * period_ns);
      rst_core_n = 1'b1;
      model_reset;
      link_restart;
    end
  endtask

  // ==========================================================================
  // Model records
  // ==========================================================================

  reg [31:0] record [0:8191];
  reg [31:0] record_estimate [0:8191];
  integer    record_start [0:7];

  function automatic [31:0] record_field(input integer which_lane, input integer field);
    begin
      record_field = record[record_start[which_lane] + field];
    end
  endfunction

  function automatic [187:0] record_set(input integer which_lane);
    reg [187:0] set;
    integer k;
    begin
      set = 188'd0;
      for (k = 0; k < 7; k = k + 1) begin
        set[10 * k +: 10] = record_field(which_lane, 7 + k);
        set[70 + 10 * k +: 10] = record_field(which_lane, 14 + k);
      end
      for (k = 0; k < 4; k = k + 1)
        set[140 + 12 * k +: 12] = record_field(which_lane, 21 + k);
      record_set = set;
    end
  endfunction

  function automatic [15:0] record_status(input integer which_lane);
    reg [31:0] value;
    reg [15:0] bits;
    begin
      value = record_field(which_lane, 6);
      bits = 16'd0;
      bits[which_lane] = value[17];
      bits[8 + which_lane] = value[18];
      record_status = bits;
    end
  endfunction

  // Each lane's record from its first word. Idle and constant lanes
  // cannot be placed, and are matched by their sums later.
  task choose_records;
    integer i;
    integer first;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        if (!lane_acquired[i])
          fail("lane never delivered a first word");
        first = lane_first[i];
        if (lane_blind[i] && first < 0 && $signed(lane_first_last[i]) >= 0)
          first = 0;
        if (first < 0 || first > 31) begin
          $display("       lane %0d first word %0d", i, $signed(lane_first[i]));
          fail("first word outside the records (0 to 31)");
        end
        record_start[i] = ((i * 32) + (first & 31)) * 32;
      end
    end
  endtask

  task match_blind_record(input integer which_lane);
    integer j0;
    integer start;
    integer last;
    integer k;
    reg     same;
    reg     found;
    begin
      last = lane_first_last[which_lane] > 31 ? 31 : lane_first_last[which_lane];
      found = 1'b0;
      start = $signed(lane_first[which_lane]) < 0 ? 0 : lane_first[which_lane];
      for (j0 = start; j0 <= last && !found; j0 = j0 + 1) begin
        same = 1'b1;
        for (k = 0; k < 6; k = k + 1)
          if (rx_word[k] != record[((which_lane * 32) + j0) * 32 + k])
            same = 1'b0;
        if (same) begin
          found = 1'b1;
          record_start[which_lane] = ((which_lane * 32) + j0) * 32;
        end
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Buffers: every host packet kind back to back and under stalls
  // --------------------------------------------------------------------------

  task test_buffers;
    integer i;
    integer which;
    begin
      watchdog(40000);
      lane_suspend = 8'hff;
      lane_adc_stop = 8'hff;
      start_run;
      phase = "reset values";
      check_registers;
      clear_cover;

      // Back to back with ready high, every lane and every slot
      phase = "back to back";
      link_gap = 0;
      out_mode = 0;
      traffic(500);
      link_drain(4000);

      // Short writes of every length to the top and to manual lanes, so each
      // data word lands at a new position of the input buffer
      phase = "write sweep";
      payload[0] = 32'h0000_ff00;
      issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
      for (i = 0; i < 3 * SLOTS; i = i + 1) begin
        which = i % 9;
        if (which == 8)
          top_write_data(CONTROL + 1, 1 + i % 4);
        else
          lane_write_data(which, WHITEN_SHADOW, 1 + i % 4);
        issue(OP_WRITE, which[3:0], 1 + i % 4, which == 8 ? FLAT_FLOOR : WHITEN_SHADOW, -1, 1'b1);
        issue(OP_READ, which[3:0], 1 + i % 4, which == 8 ? FLAT_FLOOR : WHITEN_SHADOW, -1, 1'b1);
      end
      link_drain(4000);

      // Output stalls fill both buffers
      phase = "stalls";
      out_mode = 2;
      traffic(500);
      link_drain(8000);

      // Gaps on both sides
      phase = "gaps";
      link_gap = 30;
      out_mode = 1;
      out_percent = 60;
      traffic(400);
      link_drain(8000);

      // CONTROL writes with lane packets queued right behind them
      phase = "control";
      link_gap = 0;
      out_mode = 0;
      for (i = 0; i < 24; i = i + 1) begin
        which = draw(0, 7);
        payload[0] = {16'd0, 8'd1 << draw(0, 7), 7'd0, draw(0, 1) == 1};
        payload[0][8 + which] = draw(0, 1);
        issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
        lane_write_data(which, FIR_I_SHADOW, fir_taps);
        issue(OP_WRITE, which[3:0], fir_taps, FIR_I_SHADOW, -1, 1'b1);
        issue(OP_COMMIT, which[3:0], 1, 8'h00, -1, 1'b1);
        issue(OP_READ, which[3:0], fir_taps, FIR_I_ACTIVE, -1, 1'b1);
        issue(OP_READ, TOP, 1, CONTROL, -1, 1'b1);
      end
      link_drain(4000);

      phase = "buffers";
      report_cover(8);
      phase = "final registers";
      check_registers;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets in the middle of request and response packets
  // --------------------------------------------------------------------------

  task test_reset;
    integer i;
    begin
      watchdog(40000);
      lane_suspend = 8'hff;
      lane_adc_stop = 8'hff;
      start_run;
      for (i = 0; i < 6; i = i + 1) begin
        phase = $sformatf("traffic %0d", i);
        link_gap = i % 2 == 0 ? 0 : 20;
        out_mode = i % 3;
        out_percent = 50;
        traffic(150);

        // Registers away from their reset values, then more traffic that the
        // reset lands in
        payload[0] = 32'h0000_5a00;
        payload[1] = 32'h1234_5678 + i;
        payload[2] = 32'h0bad_cafe ^ i;
        payload[3] = 32'd300 + i;
        issue(OP_WRITE, TOP, 4, CONTROL, -1, 1'b1);
        lane_write_data(i, WINDOW, 1);
        payload[0][1:0] = 2'd3;
        issue(OP_WRITE, i[3:0], 1, WINDOW, -1, 1'b1);
        payload[0] = 32'h0000_0000;
        issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
        lane_write_data(i + 1, FIR_I_SHADOW, fir_taps);
        issue(OP_WRITE, i[3:0] + 4'd1, fir_taps, FIR_I_SHADOW, -1, 1'b1);
        issue(OP_COMMIT, i[3:0] + 4'd1, 1, 8'h00, -1, 1'b1);
        fork
          begin
            while (1)
              random_request;
          end
          begin
            wait_cycles(draw(20, 80));
            phase = $sformatf("reset %0d", i);
            core_reset(i, 16 + 3 * i, i % 3 == 2 ? IN_RESPONSE : IN_REQUEST);
          end
        join_any
        disable fork;
        link_quiesce;
        model_reset;
        link_restart;

        phase = $sformatf("after reset %0d", i);
        check_registers;
      end
      phase = "after the resets";
      out_mode = 2;
      traffic(300);
      link_drain(8000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test mode: every gate open, the registers behave as in functional mode
  // --------------------------------------------------------------------------

  task test_test_mode;
    integer i;
    begin
      // Most of this test runs at the scan period
      watchdog(20000 * SCAN_PERIOD / period_ns);
      lane_suspend = 8'hff;
      lane_adc_stop = 8'hff;
      start_run;
      phase = "functional";
      traffic(200);
      payload[0] = 32'h0000_a501;
      payload[1] = 32'h8000_0003;
      payload[2] = 32'h7fff_fffe;
      payload[3] = 32'd777;
      issue(OP_WRITE, TOP, 4, CONTROL, -1, 1'b1);
      link_drain(4000);

      // Both clock ports are low at a falling edge, so the roots switch
      // without a pulse. Test mode opens the lanes' own coefficient gates,
      // so lane coefficients are not checked until the next reset.
      @(negedge clk_core);
      test_clocks = 1'b1;
      test_mode = 1'b1;
      core_period = SCAN_PERIOD;
      sets_known = 8'h00;
      wait_cycles(8);

      phase = "test mode entry";
      issue(OP_READ, TOP, 6, CONTROL, -1, 1'b1);
      issue(OP_READ, TOP, 16, REJECTS, -1, 1'b1);
      for (i = 0; i < 8; i = i + 1)
        issue(OP_READ, i[3:0], 3, WINDOW, -1, 1'b1);
      link_drain(4000);

      clear_cover;
      phase = "test mode";
      link_gap = 0;
      out_mode = 0;
      traffic(250);
      out_mode = 2;
      traffic(250);

      // Resets in test mode change nothing, not even in mid-packet
      phase = "reset in test mode";
      link_gap = 10;
      out_mode = 1;
      out_percent = 70;
      fork
        traffic(200);
        begin
          wait_cycles(30);
          rst_core_n = 1'b0;
          wait_cycles(24);
          rst_core_n = 1'b1;
          wait_cycles(40);
          rst_core_n = 1'b0;
          wait_cycles(17);
          rst_core_n = 1'b1;
        end
      join
      link_drain(8000);
      phase = "test mode";
      report_cover(4);

      // Leave test mode under reset
      phase = "test mode exit";
      rst_core_n = 1'b0;
      wait_cycles(4);
      @(negedge clk_core);
      link_flush;
      test_mode = 1'b0;
      test_clocks = 1'b0;
      core_period = period_ns;
      wait_cycles(20);
      rst_core_n = 1'b1;
      model_reset;
      link_restart;
      phase = "after test mode";
      check_registers;
      traffic(100);
      link_drain(4000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Update rounds with host traffic on every lane link
  // --------------------------------------------------------------------------

  // STATUS bits of a round: lanes whose bits are cleared while later lanes
  // are recorded, and lanes whose bits must stand at the end
  reg [15:0] status_expected;
  reg [15:0] status_never;
  reg [15:0] status_seen;
  reg [15:0] status_cleared;
  reg [15:0] status_sticky;
  reg [7:0]  clear_lanes;
  integer    status_clears;
  integer    status_tags [0:TAGS-1];
  integer    status_issue [0:TAGS-1];
  reg [15:0] status_cleared_at [0:TAGS-1];
  integer    status_next;
  integer    status_count;
  integer    status_first;
  integer    seen_cycle [0:7];
  reg        round_over;
  integer    update_first;

  function automatic [15:0] lane_bits(input integer which_lane);
    begin
      lane_bits = 16'h0101 << which_lane;
    end
  endfunction

  task status_clear;
    integer i;
    reg [15:0] mask;
    begin
      mask = status_never;
      for (i = 0; i < 8; i = i + 1)
        if (clear_lanes[i])
          mask = mask | (lane_bits(i) & status_seen);
      status_cleared = status_cleared | (mask & ~status_never);
      status_clears = status_clears + 1;
      payload[0] = {random_word() >> 16, mask};
      issue(OP_WRITE, TOP, 1, STATUS, -1, 1'b1);
    end
  endtask

  task status_read;
    integer tag;
    begin
      tag = new_tag();
      status_tags[status_count % TAGS] = tag;
      status_cleared_at[status_count % TAGS] = status_cleared;
      status_count = status_count + 1;
      issue(OP_READ, TOP, 2, STATUS, tag, 1'b1);
    end
  endtask

  // Each STATUS read in arrival order: no bit outside the round's, no
  // cleared bit back, and a bit once seen stays until it is cleared
  task status_check;
    integer    tag;
    reg [15:0] value;
    reg [15:0] cleared;
    integer    i;
    begin
      while (status_next < status_count && kept_ready[status_tags[status_next % TAGS]]) begin
        tag = status_tags[status_next % TAGS];
        cleared = status_cleared_at[status_next % TAGS];
        value = kept_word[tag * 17 + 1][15:0];
        if (kept_word[tag * 17 + 1][31:16] != 16'd0)
          fail("STATUS bits 31:16 not zero");
        if ((value & status_never) != 16'd0) begin
          $display("       STATUS %h, the round sets only %h", value, status_expected);
          fail("STATUS bit set that no estimate of the round sets");
        end
        if ((value & cleared) != 16'd0) begin
          $display("       STATUS %h after clearing %h", value, cleared);
          fail("STATUS bit back after a clear while later lanes were recorded");
        end
        if ((value & status_sticky & ~cleared) != (status_sticky & ~cleared)) begin
          $display("       STATUS %h after %h was seen", value, status_sticky);
          fail("STATUS bit lost before it was cleared");
        end
        for (i = 0; i < 8; i = i + 1)
          if ((value & lane_bits(i)) != 16'd0 && (status_seen & lane_bits(i)) == 16'd0)
            seen_cycle[i] = kept_cycle[tag];
        status_seen = status_seen | value;
        status_sticky = (status_sticky | value) & ~cleared;
        if (kept_word[tag * 17 + 2] != update_first)
          round_over = 1'b1;
        status_next = status_next + 1;
      end
    end
  endtask

  // A round without records has every bit possible, and only the clears
  // and the sticky bits are checked while it runs
  task status_start(input [7:0] lanes, input reg from_records);
    integer i;
    begin
      status_expected = 16'hffff;
      if (from_records) begin
        status_expected = 16'd0;
        for (i = 0; i < 8; i = i + 1)
          status_expected = status_expected | record_status(i);
      end
      status_never = ~status_expected;
      status_seen = 16'd0;
      status_cleared = 16'd0;
      status_sticky = 16'd0;
      clear_lanes = lanes;
      status_clears = 0;
      status_next = status_count;
      status_first = status_count;
      round_over = 1'b0;
      for (i = 0; i < 8; i = i + 1)
        seen_cycle[i] = -1;
    end
  endtask

  // Round traffic: STATUS clears in the given share of the requests, and
  // host requests on every lane link beside the sequencer's in the rest
  task round_traffic(input integer limit, input integer clear_share);
    integer pick;
    begin
      while (!round_over && cycle < limit) begin
        pick = draw(0, 99);
        if (pick < clear_share)
          status_clear;
        else if (pick < clear_share + 10)
          status_read;
        else
          random_request;
        status_check;
      end
      link_drain(8000);
      status_check;
    end
  endtask

  task check_sums(input integer which_lane);
    integer k;
    begin
      blind_read = 1'b1;
      read_now(which_lane[3:0], SUMS, 7);
      blind_read = 1'b0;
      if (lane_blind[which_lane])
        match_blind_record(which_lane);
      for (k = 0; k < 6; k = k + 1) begin
        check_word($sformatf("lane %0d SUMS word %0d", which_lane, k), rx_word[k],
                   record_field(which_lane, k));
        model_sums[7 * which_lane + k] = record_field(which_lane, k);
      end
      check_word($sformatf("lane %0d SUM_INFO", which_lane), rx_word[6], 32'd0);
      model_sums[7 * which_lane + 6] = 32'd0;
    end
  endtask

  // A window after the first against the lane checker's model, which gives
  // rules 1 to 3. Rule 4 and a limited whitening coefficient are not modelled.
  function automatic estimate_fits(input [31:0] value, input [31:0] model);
    begin
      if (!model[17])
        estimate_fits = value == model || value == (model | 32'h0004_0000)
                        || value == 32'h0023_0000;
      else
        estimate_fits = value == model;
    end
  endfunction

  task sums_from_model;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        model_sums[7 * i + 0] = lane_window_sums[i][31:0];
        model_sums[7 * i + 1] = {24'd0, lane_window_sums[i][39:32]};
        model_sums[7 * i + 2] = lane_window_sums[i][95:64];
        model_sums[7 * i + 3] = {24'd0, lane_window_sums[i][103:96]};
        model_sums[7 * i + 4] = lane_window_sums[i][159:128];
        model_sums[7 * i + 5] = {24'd0, lane_window_sums[i][167:160]};
        model_sums[7 * i + 6] = lane_window_info[i];
        sums_known[i] = lane_window_unsure[i] == 0 && !lane_suspend[i];
      end
    end
  endtask

  task wait_windows(input integer count, input integer limit);
    integer i;
    reg     all;
    begin
      all = 1'b0;
      while (!all && cycle < limit) begin
        @(negedge clk_core);
        all = 1'b1;
        for (i = 0; i < 8; i = i + 1)
          if (!lane_suspend[i] && lane_windows[i] < count)
            all = 1'b0;
      end
      if (!all)
        fail($sformatf("window %0d did not end", count - 1));
    end
  endtask

  // Traffic until a lane's valid count nears a window end, early enough
  // that the queued requests are served before it
  task traffic_until(input integer words);
    begin
      while (lane_valid[0] + 1000 < words)
        random_request;
      link_drain(8000);
    end
  endtask

  task test_round;
    integer    i;
    integer    window_end;
    integer    reset_offset;
    integer    update_cycles;
    reg [7:0]  bursts;
    reg [31:0] value;
    reg [31:0] rejects [0:7];
    reg [15:0] status_final;
    begin
      watchdog(70000);
      // Lanes 2 and 5 from the estimate case (rule 4 and a clamp, so STATUS
      // fills), the others from the workload case. Every estimate then
      // depends on the sums that the sequencer reads over the lane link.
      for (i = 0; i < 8; i = i + 1)
        lane_source[i] = (i == 2 || i == 5) ? 3'd2 : 3'd1;
      $readmemh("tests/cases/workload.expect.hex", record);
      $readmemh("tests/cases/estimate.expect.hex", record_estimate);
      for (i = 0; i < 1024; i = i + 1) begin
        record[2 * 1024 + i] = record_estimate[2 * 1024 + i];
        record[5 * 1024 + i] = record_estimate[5 * 1024 + i];
      end
      start_run;
      if (fir_taps != `RXFE_FIR_TAPS)
        fail("LANE_INFO disagrees with the FIR_TAPS of the model records");
      wait_acquired(200);
      choose_records;

      // Window 0 as the records give it, lane 2 manual. Windows 1 and 2 are
      // short. Host shadow writes go to the manual lane, and its commits
      // wait for the window end, since the window's sums must come from the
      // reset set.
      phase = "window 0";
      traffic_defaults;
      keep_floors = 1'b1;
      keep_window = 1'b1;
      share_commit = 0;
      sums_reads = 1'b0;
      for (i = 0; i < 8; i = i + 1) begin
        lane_window_code[i] = 2'd2;
        payload[0] = {random_word() >> 2, 2'd2};
        issue(OP_WRITE, i[3:0], 1, WINDOW, -1, 1'b1);
      end
      payload[0] = 32'h0000_0401;
      issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
      keep_control = 1'b1;
      traffic(300);
      link_drain(4000);

      bursts = 8'd0;
      for (i = 0; i < 8; i = i + 1) begin
        lane_mark[i] = WINDOW0_WORDS;
        burst_set[i] = record_set(i);
        value = record_field(i, 6);
        if (lane_automatic(i) && !value[17] && record_set(i) != reset_set()) begin
          stage_set(i, record_set(i), WINDOW0_WORDS);
          bursts[i] = 1'b1;
        end
      end
      sums_known = 8'h00;
      while (lane_mark_seen != 8'hff && cycle < lane_first_cycle[0] + WINDOW0_WORDS + 400)
        @(negedge clk_core);
      if (lane_mark_seen != 8'hff)
        fail("window 0 did not end");
      window_end = lane_mark_cycle[0];
      for (i = 1; i < 8; i = i + 1)
        if (lane_mark_cycle[i] < window_end)
          window_end = lane_mark_cycle[i];

      // Round 1
      phase = "round 1";
      wait_cycles(16);
      for (i = 0; i < 8; i = i + 1)
        check_sums(i);
      sums_known = 8'hff;
      sums_reads = 1'b1;
      results_known = 1'b0;
      burst_pending = bursts;
      share_commit = 6;
      checked_commits = 1'b1;
      status_start(8'h04, 1'b1);
      update_first = 0;
      link_gap = 0;
      out_mode = 1;
      out_percent = 80;
      clear_cover;
      round_traffic(window_end + UPDATE_LIMIT + 1000, 55);
      if (!round_over)
        fail("round 1: UPDATE_CYCLES still zero after the update limit");
      $display("round 1: %0d STATUS clears and %0d reads in %0d cycles; bits %h seen, %h cleared while later lanes were recorded",
               status_clears, status_count - status_first, cycle - window_end, status_seen, status_cleared);
      for (i = 0; i < 8; i = i + 1)
        if (seen_cycle[i] >= 0)
          $display("round 1: lane %0d STATUS bit first seen %0d cycles after the window end",
                   i, seen_cycle[i] - window_end);

      // Round 1 results
      for (i = 0; i < 8; i = i + 1) begin
        if (bursts[i]) begin
          model_shadow[i] = record_set(i);
          model_active[i] = record_set(i);
          if (!lane_switch_seen[i])
            fail($sformatf("round 1: lane %0d not committed", i));
          else if (lane_switch_cycle[i] > window_end + UPDATE_LIMIT)
            fail($sformatf("round 1: lane %0d committed after the update limit", i));
        end
        value = record_field(i, 6);
        model_estimate[i] = value;
        model_rejects[i] = {31'd0, value[17]};
      end
      burst_pending = 8'h00;
      status_final = status_expected & ~status_cleared;
      model_status = {16'd0, status_final};
      read_now(TOP, UPDATE_CYCLES, 1);
      update_cycles = rx_word[0];
      $display("round 1: UPDATE_CYCLES %0d", update_cycles);
      if (update_cycles == 0 || update_cycles > UPDATE_LIMIT)
        fail("round 1: UPDATE_CYCLES zero or above 8192");
      model_update = update_cycles;
      results_known = 1'b1;
      checked_commits = 1'b0;
      check_registers;
      for (i = 0; i < 8; i = i + 1)
        if (clear_lanes[i] && record_status(i) != 16'd0 && (status_cleared & record_status(i)) == 16'd0)
          $display("round 1: lane %0d recorded too late to be cleared during the round", i);
      reset_offset = seen_cycle[5] >= 0 ? seen_cycle[5] - window_end + 30 : update_cycles / 2;

      // STATUS clears through the clear mask, which loads on any top write.
      // The words written before each STATUS write carry the clamp bit of
      // lane 5, which must stand until it is cleared itself.
      phase = "clear mask";
      payload[0] = 32'hffff_fc80;
      issue(OP_WRITE, TOP, 1, TARGET, -1, 1'b1);
      payload[0] = 32'd0;
      issue(OP_WRITE, TOP, 1, STATUS, -1, 1'b1);
      issue(OP_READ, TOP, 1, STATUS, -1, 1'b1);
      payload[0] = model_control | 32'hffff_0000;
      payload[1] = 32'd1;
      payload[2] = 32'd1;
      payload[3] = 32'h0000_2080;
      payload[4] = 32'd0;
      issue(OP_WRITE, TOP, 5, CONTROL, -1, 1'b1);
      issue(OP_READ, TOP, 5, CONTROL, -1, 1'b1);
      payload[0] = 32'hffff_fffe;
      issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
      payload[0] = 32'h0000_0401;
      issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
      payload[0] = {16'd0, status_final & 16'h2000};
      issue(OP_WRITE, TOP, 1, STATUS, -1, 1'b1);
      issue(OP_READ, TOP, 6, CONTROL, -1, 1'b1);
      payload[0] = 32'hffff_ffff;
      issue(OP_WRITE, TOP, 1, STATUS, -1, 1'b1);
      issue(OP_READ, TOP, 1, STATUS, -1, 1'b1);
      link_drain(4000);
      if (status_final[13] !== 1'b1)
        fail("clamp bit of lane 5 not standing after round 1, so the clear mask went unchecked");

      // Window 1 with every lane manual (AUTO 0, LANE_MANUAL kept), the
      // host writing and committing on every lane
      phase = "window 1";
      payload[0] = 32'h0000_4400;
      issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
      keep_control = 1'b0;
      free_manual = 1'b1;
      checked_commits = 1'b1;
      share_commit = 4;
      traffic_until(WINDOW0_WORDS + SHORT_WORDS);
      for (i = 0; i < 8; i = i + 1)
        rejects[i] = model_rejects[i];
      sums_known = 8'h00;
      wait_windows(2, window_end + SHORT_WORDS + 400);
      window_end = cycle;
      wait_cycles(16);
      sums_from_model;

      // Round 2, no burst to follow. STATUS writes are closer together
      // here, since the host requests are mostly top writes and no commit
      // stops the stream. The round is
      // over once UPDATE_CYCLES changes, or well before the next window end.
      phase = "round 2";
      results_known = 1'b0;
      read_now(TOP, UPDATE_CYCLES, 1);
      update_first = rx_word[0];
      status_start(8'h55, 1'b0);
      share_commit = 0;
      round_traffic(window_end + SHORT_WORDS - 1500, 80);
      share_commit = 4;
      $display("round 2: %0d STATUS clears and %0d reads in %0d cycles; bits %h seen, %h cleared while later lanes were recorded",
               status_clears, status_count - status_first, cycle - window_end, status_seen, status_cleared);
      if (!round_over)
        $display("round 2: UPDATE_CYCLES unchanged, results read at cycle %0d", cycle);
      read_now(TOP, STATUS, 2);
      value = rx_word[0];
      $display("round 2: STATUS %h, UPDATE_CYCLES %0d", value, rx_word[1]);
      if (rx_word[1] == 32'd0 || rx_word[1] > UPDATE_LIMIT)
        fail("round 2: UPDATE_CYCLES zero or above 8192");
      read_now(TOP, REJECTS, 16);
      status_final = 16'd0;
      for (i = 0; i < 8; i = i + 1) begin
        if (!estimate_fits(rx_word[8 + i], lane_window_estimate[i]))
          check_word($sformatf("round 2, lane %0d ESTIMATE", i), rx_word[8 + i],
                     lane_window_estimate[i]);
        check_word($sformatf("round 2, lane %0d REJECTS", i), rx_word[i],
                   rejects[i] + rx_word[8 + i][17]);
        status_final[i] = rx_word[8 + i][17];
        status_final[8 + i] = rx_word[8 + i][18];
        model_estimate[i] = rx_word[8 + i];
        model_rejects[i] = rx_word[i];
      end
      check_word("round 2 STATUS", value, {16'd0, status_final & ~status_cleared});
      model_status = value;
      read_now(TOP, UPDATE_CYCLES, 1);
      model_update = rx_word[0];
      results_known = 1'b1;
      check_registers;

      // Window 2, every lane automatic, a core reset in mid-round and in
      // mid-packet. Lane checkers stop at the window end, because the
      // bursts of round 3 carry sets the bench does not know.
      phase = "window 2";
      free_manual = 1'b0;
      checked_commits = 1'b0;
      payload[0] = 32'h0000_0001;
      issue(OP_WRITE, TOP, 1, CONTROL, -1, 1'b1);
      keep_control = 1'b1;
      traffic_until(WINDOW0_WORDS + 2 * SHORT_WORDS);
      wait_windows(3, window_end + SHORT_WORDS + 400);
      window_end = cycle;
      lane_suspend = 8'hff;
      phase = "round 3";
      results_known = 1'b0;
      sets_known = 8'h00;
      sums_known = 8'h00;
      out_mode = 1;
      out_percent = 70;
      fork
        begin
          while (1)
            random_request;
        end
        begin
          wait_until(window_end + reset_offset);
          resume_lanes = 8'hff;
          core_reset(3, 20, IN_REQUEST);
        end
      join_any
      disable fork;
      link_quiesce;
      model_reset;
      link_restart;
      $display("round 3: core reset %0d cycles after the window end", cycle - window_end);

      // Every register at its reset value, the link and lanes working again
      phase = "after the reset";
      wait_acquired(200);
      check_registers;
      for (i = 0; i < 8; i = i + 1)
        check_slips(i);
      traffic_defaults;
      checked_commits = 1'b1;
      out_mode = 1;
      traffic(100);
      link_drain(4000);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    run = 1'b0;
    finishing = 1'b0;
    cycle = 0;
    errors = 0;
    phase = "start";
    rst_core_n = 1'b0;
    rst_adc_n = 8'h00;
    mgmt_in_data = 32'd0;
    mgmt_in_valid = 1'b0;
    mgmt_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    test_clocks = 1'b0;
    lane_adc_stop = 8'h00;
    lane_suspend = 8'h00;
    fir_taps = 4'd0;
    flat_floor = 32'd1;
    lane_next_toggle = 8'd0;
    reset_edges = 0;
    link_head = 0;
    link_tail = 0;
    link_hold = 1'b0;
    link_reset = 1'b0;
    link_gap = 0;
    in_ready_seen = 1'b0;
    expect_head = 0;
    expect_tail = 0;
    tag_next = 0;
    packet_count = 0;
    packet_length = 0;
    out_mode = 0;
    out_percent = 100;
    stall_left = 0;
    stall_on = 1'b0;
    out_hold = 1'b0;
    out_held = 32'd0;
    stream_in = 0;
    stream_out = 0;
    requests_sent = 0;
    blind_read = 1'b0;
    issue_count = 0;
    issue_done = 0;
    status_count = 0;
    status_first = 0;
    status_next = 0;
    round_over = 1'b0;
    update_first = 0;
    resume_lanes = 8'h00;
    clear_cover;
    traffic_defaults;
    for (lane = 0; lane < TAGS; lane = lane + 1)
      kept_ready[lane] = 1'b0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      lane_ppm[lane] = 0;
      lane_phase[lane] = 2 * ((3 * lane) % 8) + 1;
      lane_source[lane] = 3'd0;
      lane_skew[lane] = 0;
      lane_next_set[lane] = 188'd0;
      lane_next_from[lane] = 0;
      lane_mark[lane] = 32'hffff_ffff;
      lane_window_code[lane] = 2'd0;
      record_start[lane] = 0;
    end

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    core_period = period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "buffers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    for (lane = 0; lane < 8; lane = lane + 1)
      lane_seed[lane] = seed * 1000 + lane;
    $display("test %0s, seed %0d, clk_core period %0.6f ns", test_name, seed, period_ns);

    if (test_name == "buffers")
      test_buffers;
    else if (test_name == "reset")
      test_reset;
    else if (test_name == "test_mode")
      test_test_mode;
    else if (test_name == "round")
      test_round;
    else
      fail("unknown test name");
    finish_run;
  end

endmodule
