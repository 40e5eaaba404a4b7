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
