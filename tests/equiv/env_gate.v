// ============================================================================
// env_gate.v
// Equivalence environment of rxfe_clock_gate
// ============================================================================

module equiv_env_gate #(
    parameter TEST_MODE = 1'b0
) (
    input  wire enable,
    output wire trigger
);

    // One step is half a clock period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    // test_enable is scan_en | test_mode, with scan_en held at 0
    miter m (
        .in_clk         (clk),
        .in_enable      (enable),
        .in_test_enable (TEST_MODE),
        .trigger        (trigger)
    );

endmodule
