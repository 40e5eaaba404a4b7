// ============================================================================
// rxfe_clock_gate.v
// Latch-based integrated clock gate
// ============================================================================

module rxfe_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    reg enable_latch;

    // The latch is open only while clk is low, so gclk cannot glitch
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!clk)
            enable_latch = enable | test_enable;
    end
    /* verilator lint_on LATCH */

    assign gclk = clk & enable_latch;

endmodule
