// ============================================================================
// scan_shift_tb.v
// Shift-mode check of every scan chain in a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam integer CHAINS = 16;
  localparam integer WORDS  = 8;
`else
  localparam integer CHAINS = 2;
  localparam integer WORDS  = 1;
`endif
  localparam integer MAX_CYCLES = 16384;
  localparam real    PERIOD     = 10.0;

  reg                 scan_clk;
  reg  [CHAINS-1:0]   scan_in;
  wire [CHAINS-1:0]   scan_out;
  reg  [31:0]         adc_word [0:WORDS-1];

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Functional inputs are tied low and every reset is held inactive. The
  // ADC words are held low in the first pass and toggle in the second.
`ifdef SCAN_TOP
  rxfe_top dut (
    .clk_core       (1'b0),
    .rst_core_n     (1'b1),
    .clk_adc0       (1'b0),
    .clk_adc1       (1'b0),
    .clk_adc2       (1'b0),
    .clk_adc3       (1'b0),
    .clk_adc4       (1'b0),
    .clk_adc5       (1'b0),
    .clk_adc6       (1'b0),
    .clk_adc7       (1'b0),
    .rst_adc0_n     (1'b1),
    .rst_adc1_n     (1'b1),
    .rst_adc2_n     (1'b1),
    .rst_adc3_n     (1'b1),
    .rst_adc4_n     (1'b1),
    .rst_adc5_n     (1'b1),
    .rst_adc6_n     (1'b1),
    .rst_adc7_n     (1'b1),
    .adc0_data      (adc_word[0]),
    .adc1_data      (adc_word[1]),
    .adc2_data      (adc_word[2]),
    .adc3_data      (adc_word[3]),
    .adc4_data      (adc_word[4]),
    .adc5_data      (adc_word[5]),
    .adc6_data      (adc_word[6]),
    .adc7_data      (adc_word[7]),
    .eq0_data       (),
    .eq1_data       (),
    .eq2_data       (),
    .eq3_data       (),
    .eq4_data       (),
    .eq5_data       (),
    .eq6_data       (),
    .eq7_data       (),
    .eq0_valid      (),
    .eq1_valid      (),
    .eq2_valid      (),
    .eq3_valid      (),
    .eq4_valid      (),
    .eq5_valid      (),
    .eq6_valid      (),
    .eq7_valid      (),
    .mgmt_in_data   (32'd0),
    .mgmt_in_valid  (1'b0),
    .mgmt_in_ready  (),
    .mgmt_out_data  (),
    .mgmt_out_valid (),
    .mgmt_out_ready (1'b0),
    .scan_clk       (scan_clk),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // The lane takes the scan clock on its clk_core port.
  rxfe_lane dut (
    .clk_adc     (1'b0),
    .adc_rst_n   (1'b1),
    .adc_data    (adc_word[0]),
    .clk_core    (scan_clk),
    .core_rst_n  (1'b1),
    .eq_data     (),
    .eq_valid    (),
    .cfg_data    (32'd0),
    .cfg_valid   (1'b0),
    .cfg_ready   (),
    .rsp_data    (),
    .rsp_valid   (),
    .rsp_ready   (1'b0),
    .stat_prod   (),
    .stat_lag    (),
    .stat_first  (),
    .stat_bank   (),
    .stat_toggle (),
    .slip_vote   (),
    .pair_vote   (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ==========================================================================
  // Stimulus and capture
  // ==========================================================================
  reg     [MAX_CYCLES-1:0] sent     [0:CHAINS-1];
  reg     [MAX_CYCLES-1:0] seen     [0:CHAINS-1];
  reg     [MAX_CYCLES-1:0] toggled  [0:CHAINS-1];
  reg     [31:0]           lfsr     [0:CHAINS-1];
  reg     [31:0]           adc_lfsr [0:WORDS-1];
  integer                  pass;
  integer                  word;
  integer                  differ_cycle;
  integer                  expected [0:CHAINS-1];
  integer                  measured [0:CHAINS-1];
  integer                  length;
  integer                  longest;
  integer                  cycles;
  integer                  failures;
  integer                  chain;
  integer                  cycle;
  integer                  x_cycle;
  string                   measured_text;
  string                   verdict;

  // Galois LFSR on x^32 + x^22 + x^2 + x + 1
  function [31:0] lfsr_next(input [31:0] state);
    lfsr_next = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // First delay at which the output repeats the input, inverted once per
  // flop, over every cycle from the delay on. Returns -1 if none does.
  function integer first_delay(input integer chain_index);
    integer delay;
    integer index;
    reg     match;
    begin
      first_delay = -1;
      for (delay = 0; delay <= cycles - longest - 1 && first_delay < 0; delay = delay + 1) begin
        match = 1'b1;
        for (index = delay; index < cycles && match; index = index + 1)
          if (seen[chain_index][index] !== (sent[chain_index][index - delay] ^ delay[0]))
            match = 1'b0;
        if (match)
          first_delay = delay;
      end
    end
  endfunction

  // First cycle, once every chain is full, at which the toggling pass
  // differs from the held one. Returns -1 if none does.
  function integer first_difference(input integer chain_index);
    integer index;
    begin
      first_difference = -1;
      for (index = longest; index < cycles && first_difference < 0; index = index + 1)
        if (toggled[chain_index][index] !== seen[chain_index][index])
          first_difference = index;
    end
  endfunction

  function integer x_after(input integer chain_index, input integer from);
    integer index;
    begin
      x_after = -1;
      for (index = (from < 0 ? 0 : from); index < cycles && x_after < 0; index = index + 1)
        if (seen[chain_index][index] !== 1'b0 && seen[chain_index][index] !== 1'b1)
          x_after = index;
    end
  endfunction

  initial begin
    // Chain lengths from the stitching report
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("scan_shift_tb: no +length%0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] > longest)
        longest = expected[chain];
    end

    // Delays up to the longest chain plus 127 are searched, and each is
    // compared over more cycles than the longest chain holds.
    cycles = 2 * longest + 128;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles exceed MAX_CYCLES", cycles);
      $display("SCAN FAIL");
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sent[chain]    = {MAX_CYCLES{1'b0}};
      seen[chain]    = {MAX_CYCLES{1'bx}};
      toggled[chain] = {MAX_CYCLES{1'bx}};
    end
    for (word = 0; word < WORDS; word = word + 1) begin
      adc_word[word] = 32'd0;
      adc_lfsr[word] = 32'h0bad_cafe ^ (word * 32'h7f4a_7c15);
    end

    // Clock low first so that the clock-gate latches open
    scan_clk = 1'b0;
    scan_in  = {CHAINS{1'b0}};
    #(PERIOD);

    // Shift, twice with the same pattern
    // Inputs change at the falling edge and outputs are sampled 1 ns ahead
    // of the rising edge, so a chain of n flops shows a delay of exactly n.
    // Every ADC input takes a new random value on each cycle of pass 1.
    for (pass = 0; pass < 2; pass = pass + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          sent[chain][cycle] = lfsr[chain][0];
          scan_in[chain]     = lfsr[chain][0];
          lfsr[chain]        = lfsr_next(lfsr[chain]);
        end
        if (pass == 1)
          for (word = 0; word < WORDS; word = word + 1) begin
            adc_lfsr[word] = lfsr_next(adc_lfsr[word]);
            adc_word[word] = adc_word[word] ^ adc_lfsr[word] ^ {adc_lfsr[word][15:0], adc_lfsr[word][31:16]};
          end
        #(PERIOD / 2 - 1.0);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (pass == 0)
            seen[chain][cycle] = scan_out[chain];
          else
            toggled[chain][cycle] = scan_out[chain];
        #1.0 scan_clk = 1'b1;
        #(PERIOD / 2) scan_clk = 1'b0;
      end
    end

    // Verdict
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured[chain] = first_delay(chain);
      x_cycle = x_after(chain, expected[chain]);
      if (measured[chain] < 0)
        measured_text = " none";
      else
        measured_text = $sformatf("%5d", measured[chain]);

      differ_cycle = first_difference(chain);
      if (x_cycle >= 0)
        verdict = $sformatf("FAIL  X on scan_out[%0d] at cycle %0d", chain, x_cycle);
      else if (measured[chain] < 0)
        verdict = $sformatf("FAIL  scan_out[%0d] never repeats scan_in[%0d]", chain, chain);
      else if (measured[chain] != expected[chain])
        verdict = "FAIL  delay differs from the report";
      else if (differ_cycle >= 0)
        verdict = $sformatf("FAIL  adc_data toggling changes scan_out[%0d] at cycle %0d", chain, differ_cycle);
      else
        verdict = "PASS";

      if (verdict != "PASS")
        failures = failures + 1;
      $display("chain %2d  length %5d  measured %s  %s",
               chain, expected[chain], measured_text, verdict);
    end

    $display("%0d cycles of %0.1f ns shifted twice, %0d ADC inputs held low, then toggled every cycle",
             cycles, PERIOD, 32 * WORDS);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
