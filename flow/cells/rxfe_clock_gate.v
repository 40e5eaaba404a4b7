// ============================================================================
// rxfe_clock_gate.v
// Synthesis view of the clock gate on ICGx1
// ============================================================================

module rxfe_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
