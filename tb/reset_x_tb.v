// ============================================================================
// reset_x_tb.v
// Four-state check of outputs and registers after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real    PERIOD     = 0.888889;
  localparam integer MIN_LENGTH = 16;

  reg          clk_core;
  reg          rst_core_n;
  reg   [7:0]  clk_adc;
  reg   [7:0]  rst_adc_n;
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and ADC words
  // ==========================================================================

  integer lane;
  integer errors;
  integer cycle;
  reg     released;

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Each ADC clock at its own phase
  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_adc
      initial begin
        clk_adc[n] = 1'b0;
        #(PERIOD * (2 * n + 1) / 16.0);
        forever #(PERIOD / 2.0) clk_adc[n] = ~clk_adc[n];
      end

      always @(negedge clk_adc[n])
        adc_data[n] = $random;
    end
  endgenerate

  always @(posedge clk_core)
    cycle = cycle + 1;

  // ==========================================================================
  // Control outputs after the reset
  // ==========================================================================

  always @(negedge clk_core) begin
    if (released) begin
      if (^eq_valid === 1'bx) begin
        $display("ERROR cycle %0d: eq_valid %b", cycle, eq_valid);
        errors = errors + 1;
      end
      if (mgmt_in_ready !== 1'b0 && mgmt_in_ready !== 1'b1) begin
        $display("ERROR cycle %0d: mgmt_in_ready %b", cycle, mgmt_in_ready);
        errors = errors + 1;
      end
      if (mgmt_out_valid !== 1'b0 && mgmt_out_valid !== 1'b1) begin
        $display("ERROR cycle %0d: mgmt_out_valid %b", cycle, mgmt_out_valid);
        errors = errors + 1;
      end
    end
  end

  // ==========================================================================
  // Clock gates after the reset
  // ==========================================================================

  // Every rxfe_clock_gate of the top: the register-group gates of the
  // clock gate table, then the read and write gates of u_ram_a and u_ram_b
  // in each u_accN
  localparam integer GROUP_GATES = 86;
  localparam integer SRAM_GATES  = 32;
  localparam integer GATES       = GROUP_GATES + SRAM_GATES;

  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_clock;

  `define GATE(index, path) \
    assign gate_enable[index] = path.enable; \
    assign gate_clock[index] = path.gclk;

  genvar g;
  generate
    for (g = 0; g < 17; g = g + 1) begin : g_slot_gates
      `GATE(g,      dut.u_mgmt.u_gate_in_slot[g])
      `GATE(17 + g, dut.u_mgmt.u_gate_out_slot[g])
    end
    for (g = 0; g < 8; g = g + 1) begin : g_link_gates
      `GATE(35 + g, dut.u_mgmt.u_gate_rsp_link[g])
      `GATE(43 + g, dut.u_mgmt.u_gate_cfg_link[g])
      `GATE(64 + g, dut.u_seq.u_gate_record[g])
    end
    for (g = 0; g < 2; g = g + 1) begin : g_queue_gates
      `GATE(51 + g, dut.u_mgmt.u_gate_seq_slot[g])
    end
  endgenerate

  `GATE(34, dut.u_mgmt.u_gate_out_data)
  `GATE(53, dut.u_mgmt.u_gate_header)
  `GATE(54, dut.u_mgmt.u_gate_flat_floor)
  `GATE(55, dut.u_mgmt.u_gate_eig_floor)
  `GATE(56, dut.u_mgmt.u_gate_target)
  `GATE(57, dut.u_mgmt.u_gate_clear_mask)
  `GATE(58, dut.u_mgmt.u_gate_control)
  `GATE(59, dut.u_seq.u_gate_word)
  `GATE(60, dut.u_seq.u_gate_request)
  `GATE(61, dut.u_seq.u_gate_sum_ii)
  `GATE(62, dut.u_seq.u_gate_sum_qq)
  `GATE(63, dut.u_seq.u_gate_sum_iq)
  `GATE(72, dut.u_seq.u_gate_status)
  `GATE(73, dut.u_seq.u_gate_update_cycles)
  `GATE(74, dut.u_est.u_gate_word_q)
  `GATE(75, dut.u_est.u_gate_ymin)
  `GATE(76, dut.u_est.u_gate_ymax)
  `GATE(77, dut.u_est.u_gate_low_diff)
  `GATE(78, dut.u_est.u_gate_high_diff)
  `GATE(79, dut.u_est.u_gate_curve)
  `GATE(80, dut.u_est.u_gate_remainder)
  `GATE(81, dut.u_est.u_gate_skew)
  `GATE(82, dut.u_est.u_gate_coef)
  `GATE(83, dut.u_cordic.u_gate_adder)
  `GATE(84, dut.u_cordic.u_gate_divider)
  `GATE(85, dut.u_cordic.u_gate_weights)

  `define SRAM_GATES(index, acc) \
    `GATE(index,     acc.u_ram_a.u_gate_read) \
    `GATE(index + 1, acc.u_ram_a.u_gate_write) \
    `GATE(index + 2, acc.u_ram_b.u_gate_read) \
    `GATE(index + 3, acc.u_ram_b.u_gate_write)

  `SRAM_GATES(86,  dut.u_acc0)
  `SRAM_GATES(90,  dut.u_acc1)
  `SRAM_GATES(94,  dut.u_acc2)
  `SRAM_GATES(98,  dut.u_acc3)
  `SRAM_GATES(102, dut.u_acc4)
  `SRAM_GATES(106, dut.u_acc5)
  `SRAM_GATES(110, dut.u_acc6)
  `SRAM_GATES(114, dut.u_acc7)

  function automatic string gate_name(input integer index);
    begin
      if (index < 17)
        gate_name = $sformatf("u_mgmt.u_gate_in_slot[%0d]", index);
      else if (index < 34)
        gate_name = $sformatf("u_mgmt.u_gate_out_slot[%0d]", index - 17);
      else if (index == 34)
        gate_name = "u_mgmt.u_gate_out_data";
      else if (index < 43)
        gate_name = $sformatf("u_mgmt.u_gate_rsp_link[%0d]", index - 35);
      else if (index < 51)
        gate_name = $sformatf("u_mgmt.u_gate_cfg_link[%0d]", index - 43);
      else if (index < 53)
        gate_name = $sformatf("u_mgmt.u_gate_seq_slot[%0d]", index - 51);
      else if (index >= 64 && index < 72)
        gate_name = $sformatf("u_seq.u_gate_record[%0d]", index - 64);
      else if (index >= GROUP_GATES)
        gate_name = $sformatf("u_acc%0d.%0s.%0s", (index - GROUP_GATES) / 4,
                              (index - GROUP_GATES) % 4 < 2 ? "u_ram_a" : "u_ram_b",
                              index % 2 == 0 ? "u_gate_read" : "u_gate_write");
      else
        case (index)
          53: gate_name = "u_mgmt.u_gate_header";
          54: gate_name = "u_mgmt.u_gate_flat_floor";
          55: gate_name = "u_mgmt.u_gate_eig_floor";
          56: gate_name = "u_mgmt.u_gate_target";
          57: gate_name = "u_mgmt.u_gate_clear_mask";
          58: gate_name = "u_mgmt.u_gate_control";
          59: gate_name = "u_seq.u_gate_word";
          60: gate_name = "u_seq.u_gate_request";
          61: gate_name = "u_seq.u_gate_sum_ii";
          62: gate_name = "u_seq.u_gate_sum_qq";
          63: gate_name = "u_seq.u_gate_sum_iq";
          72: gate_name = "u_seq.u_gate_status";
          73: gate_name = "u_seq.u_gate_update_cycles";
          74: gate_name = "u_est.u_gate_word_q";
          75: gate_name = "u_est.u_gate_ymin";
          76: gate_name = "u_est.u_gate_ymax";
          77: gate_name = "u_est.u_gate_low_diff";
          78: gate_name = "u_est.u_gate_high_diff";
          79: gate_name = "u_est.u_gate_curve";
          80: gate_name = "u_est.u_gate_remainder";
          81: gate_name = "u_est.u_gate_skew";
          82: gate_name = "u_est.u_gate_coef";
          83: gate_name = "u_cordic.u_gate_adder";
          84: gate_name = "u_cordic.u_gate_divider";
          default: gate_name = "u_cordic.u_gate_weights";
        endcase
    end
  endfunction

  // Enables are sampled a quarter period after each edge, and gclk while
  // clk_core is high, since gclk is low with clk_core whatever the latch
  // holds.
  reg [GATES-1:0] gate_failed;
  integer         gate_samples;
  integer         gate;

  task check_gates(input reg clock_high);
    begin
      gate_samples = gate_samples + 1;
      for (gate = 0; gate < GATES; gate = gate + 1) begin
        if ((gate_enable[gate] !== 1'b0 && gate_enable[gate] !== 1'b1)
            || (clock_high && gate_clock[gate] !== 1'b0 && gate_clock[gate] !== 1'b1)) begin
          if (!gate_failed[gate])
            $display("ERROR cycle %0d: %0s enable %b gclk %b", cycle, gate_name(gate),
                     gate_enable[gate], gate_clock[gate]);
          gate_failed[gate] = 1'b1;
        end
      end
    end
  endtask

  always @(posedge clk_core)
    if (released) begin
      #(PERIOD / 4.0);
      check_gates(1'b1);
    end

  always @(negedge clk_core)
    if (released) begin
      #(PERIOD / 4.0);
      check_gates(1'b0);
    end

  task report_gates;
    integer bad;
    begin
      bad = 0;
      for (gate = 0; gate < GATES; gate = gate + 1)
        if (gate_failed[gate])
          bad = bad + 1;
      $display("clock gates checked: %0d (%0d register-group, %0d SRAM), %0d samples each, %0d with X or Z",
               GATES, GROUP_GATES, SRAM_GATES, gate_samples, bad);
      errors = errors + bad;
    end
  endtask

  // ==========================================================================
  // Management reads
  // ==========================================================================

  reg [31:0] response [0:16];

  task read_range(input [3:0] target, input [7:0] address, input integer words);
    integer i;
    integer waited;
    begin
      mgmt_in_data = {4'd1, target, words[3:0] - 4'd1, 10'd0, 2'd0, address};
      mgmt_in_valid = 1'b1;
      waited = 0;
      while (mgmt_in_ready !== 1'b1 && waited < 2000) begin
        @(negedge clk_core);
        waited = waited + 1;
      end
      @(negedge clk_core);
      mgmt_in_valid = 1'b0;

      for (i = 0; i <= words && waited < 2000; i = i + 1) begin
        while (mgmt_out_valid !== 1'b1 && waited < 2000) begin
          @(negedge clk_core);
          waited = waited + 1;
        end
        response[i] = mgmt_out_data;
        @(negedge clk_core);
        if (i == 0 && response[0][9:8] !== 2'd0)
          i = words + 1;
      end

      if (waited >= 2000) begin
        $display("ERROR: no response to a read of target %0d address %h", target, address);
        errors = errors + 1;
      end else if (^response[0] === 1'bx || response[0][9:8] !== 2'd0) begin
        $display("ERROR: read of target %0d address %h answered %h", target, address, response[0]);
        errors = errors + 1;
      end else begin
        for (i = 1; i <= words; i = i + 1)
          if (^response[i] === 1'bx) begin
            $display("ERROR: target %0d register %h reads %h", target, address + i - 1,
                     response[i]);
            errors = errors + 1;
          end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer taps;

  initial begin
    errors = 0;
    cycle = 0;
    released = 1'b0;
    gate_failed = {GATES{1'b0}};
    gate_samples = 0;
    mgmt_in_data = 32'd0;
    mgmt_in_valid = 1'b0;
    mgmt_out_ready = 1'b1;

    // Every reset at its minimum length from the unknown start
    rst_core_n = 1'b0;
    rst_adc_n = 8'h00;
    #(MIN_LENGTH * PERIOD);
    rst_core_n = 1'b1;
    rst_adc_n = 8'hff;
    @(negedge clk_core);
    released = 1'b1;

    // Top registers, then every lane's
    read_range(4'd8, 8'h00, 6);
    read_range(4'd8, 8'h08, 8);
    read_range(4'd8, 8'h10, 8);
    read_range(4'd8, 8'h20, 1);
    taps = response[1][3:0];
    if (!(taps == 3 || taps == 5 || taps == 7)) begin
      $display("ERROR: BLOCK_INFO reads %h", response[1]);
      errors = errors + 1;
      taps = 5;
    end
    for (lane = 0; lane < 8; lane = lane + 1) begin
      read_range(lane, 8'h00, taps);
      read_range(lane, 8'h08, taps);
      read_range(lane, 8'h10, 4);
      read_range(lane, 8'h20, taps);
      read_range(lane, 8'h28, taps);
      read_range(lane, 8'h30, 4);
      read_range(lane, 8'h40, 3);
      read_range(lane, 8'h48, 7);
    end
    repeat (50) @(negedge clk_core);
    report_gates;

    if (errors == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(20000 * PERIOD);
    $display("ERROR: timeout");
    $display("RESET_X FAIL");
    $finish;
  end

endmodule
