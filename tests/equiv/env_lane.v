// ============================================================================
// env_lane.v
// Equivalence environment of rxfe_lane
// ============================================================================

module equiv_env_lane #(
    parameter TEST_MODE = 1'b0,
    parameter PRIME     = 0
) (
    input  wire        adc_rst_request_n,
    input  wire [31:0] adc_data,
    input  wire        core_rst_request_n,
    input  wire [31:0] cfg_data,
    input  wire        cfg_valid,
    input  wire        rsp_ready,
    input  wire        pair_vote,
    input  wire [1:0]  scan_in,
    output wire        trigger,
    output wire        env_core_rst_n,
    output wire        env_adc_rst_n
);

    // Clocks
    // One step is half a clk_core period. clk_adc runs at the same rate half
    // a period away, which is one phase of two asynchronous clocks.
    reg clk_core;

    always @($global_clock)
        clk_core <= !clk_core;

    wire clk_adc = !clk_core;

    // Guided trace
    // With PRIME set, both resets are released after 16 cycles, every ADC
    // sample is a non-zero count, pair_vote and cfg_valid stay low, and in
    // the eight cycles from cycle PRIME on the solver may apply a second
    // ADC reset, which empties the buffer while the lag count goes on. The
    // search is then short enough for a trace of some 400 steps.
    reg [7:0] count;
    reg [8:0] cycles;

    always @(posedge clk_adc)
        count <= count + 8'd1;

    always @(posedge clk_core)
        if (cycles != 9'd511)
            cycles <= cycles + 9'd1;

    wire        primed    = (PRIME != 0);
    wire        window    = primed & (cycles >= PRIME) & (cycles < PRIME + 8);
    wire [7:0]  sample    = count | 8'h01;
    wire [31:0] adc_words = primed ? {4{sample}} : adc_data;

    // Resets
    // The core reset comes from a clk_core register, as at the top. The ADC
    // reset is held for 16 clk_core cycles, which are 16 clk_adc cycles here.
    equiv_reset_hold u_core_hold (
        .clk       (clk_core),
        .request_n (primed | core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    equiv_reset_hold u_adc_hold (
        .clk       (clk_core),
        .request_n (primed ? !window | adc_rst_request_n : adc_rst_request_n),
        .again     (window),
        .rst_n     (env_adc_rst_n)
    );

    miter m (
        .in_clk_adc    (clk_adc),
        .in_adc_rst_n  (env_adc_rst_n),
        .in_adc_data   (adc_words),
        .in_clk_core   (clk_core),
        .in_core_rst_n (env_core_rst_n),
        .in_cfg_data   (cfg_data),
        .in_cfg_valid  (!primed & cfg_valid),
        .in_rsp_ready  (rsp_ready),
        .in_pair_vote  (!primed & pair_vote),
        .in_test_mode  (TEST_MODE),
        .in_scan_en    (1'b0),
        .in_scan_in    (scan_in),
        .trigger       (trigger)
    );

endmodule
