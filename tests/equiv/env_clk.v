// ============================================================================
// env_clk.v
// Equivalence environment of lane_clk
// ============================================================================

module equiv_env_clk #(
    parameter TEST_MODE = 1'b0
) (
    input  wire core_rst_request_n,
    input  wire adc_rst_request_n,
    output wire trigger,
    output wire env_core_rst_n,
    output wire env_adc_rst_n
);

    // Clocks
    // One step is half a clk_core period. clk_adc runs at the same rate half
    // a period away, which is one phase of two asynchronous clocks.
    reg clk_core;

    always @($global_clock)
        clk_core <= !clk_core;

    wire clk_adc = !clk_core;

    // Resets
    equiv_reset_hold u_core_hold (
        .clk       (clk_core),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    equiv_reset_hold u_adc_hold (
        .clk       (clk_core),
        .request_n (adc_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_adc_rst_n)
    );

    miter m (
        .in_clk_core   (clk_core),
        .in_clk_adc    (clk_adc),
        .in_core_rst_n (env_core_rst_n),
        .in_adc_rst_n  (env_adc_rst_n),
        .in_test_mode  (TEST_MODE),
        .trigger       (trigger)
    );

endmodule
