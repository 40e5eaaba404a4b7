// ============================================================================
// lane_clk.v
// Lane clock divider, test clock muxes and resets
// ============================================================================

module lane_clk (
    input  wire clk_core,
    input  wire clk_adc,
    input  wire core_rst_n,
    input  wire adc_rst_n,
    input  wire test_mode,
    output wire clk_half,
    output wire clk_adc_root,
    output wire half_phase,
    output wire rst_n,
    output wire half_rst_n,
    output wire adc_side_rst_n,
    output wire adc_core_rst_n
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    reg core_rst_q;
    reg core_rst_prev;

    always @(posedge clk_core) begin
        core_rst_q    <= core_rst_n;
        core_rst_prev <= core_rst_q;
    end

    wire core_release = core_rst_q & ~core_rst_prev;

    assign rst_n = core_rst_q | test_mode;

    // ------------------------------------------------------------------------
    // Divide by two
    // ------------------------------------------------------------------------

    // The divider runs through the core reset and is set to 0 on the first
    // cycle after it, so clk_half rises on the same edge in every lane.
    // half_phase is a data copy of the divider and keeps data loads off the
    // clock net.
    reg divider;
    reg phase;

    always @(posedge clk_core) begin
        if (core_release)
            divider <= 1'b0;
        else if (divider)
            divider <= 1'b0;
        else
            divider <= 1'b1;
    end

    always @(posedge clk_core) begin
        if (core_release)
            phase <= 1'b0;
        else if (phase)
            phase <= 1'b0;
        else
            phase <= 1'b1;
    end

    assign half_phase = phase;

    // ------------------------------------------------------------------------
    // Test clock muxes
    // ------------------------------------------------------------------------

    rxfe_clock_mux u_half_mux (
        .clk0   (divider),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (clk_half)
    );

    rxfe_clock_mux u_adc_mux (
        .clk0   (clk_adc),
        .clk1   (clk_core),
        .select (test_mode),
        .clk    (clk_adc_root)
    );

    // ------------------------------------------------------------------------
    // clk_half reset
    // ------------------------------------------------------------------------

    // Sample core_rst_prev rather than core_rst_q: it is released on the
    // edge that holds the divider low, where clk_half never rises.
    reg half_rst_1;
    reg half_rst_2;

    always @(posedge clk_half) begin
        half_rst_1 <= core_rst_prev;
        half_rst_2 <= half_rst_1;
    end

    assign half_rst_n = half_rst_2 | test_mode;

    // ------------------------------------------------------------------------
    // ADC reset synchronizers
    // ------------------------------------------------------------------------

    wire adc_rst_adc_n;
    wire core_rst_adc_n;

    rxfe_reset_sync u_adc_rst_adc (
        .clk       (clk_adc_root),
        .rst_in_n  (adc_rst_n),
        .test_mode (test_mode),
        .rst_out_n (adc_rst_adc_n)
    );

    // The core reset is already a register output, so a plain synchronizer
    // carries it. An asynchronous clear from a scan flop would not be safe
    // in shift.
    wire core_rst_adc_sync;

    rxfe_sync #(.WIDTH(1)) u_core_rst_adc (
        .clk (clk_adc_root),
        .d   (core_rst_q),
        .q   (core_rst_adc_sync)
    );

    assign core_rst_adc_n = core_rst_adc_sync | test_mode;

    rxfe_reset_sync u_adc_rst_core (
        .clk       (clk_core),
        .rst_in_n  (adc_rst_n),
        .test_mode (test_mode),
        .rst_out_n (adc_core_rst_n)
    );

    assign adc_side_rst_n = adc_rst_adc_n & core_rst_adc_n;

endmodule
