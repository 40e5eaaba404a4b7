// ============================================================================
// rxfe_clock_mux.v
// Two-input clock multiplexer
// ============================================================================

module rxfe_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk
);

    assign clk = select ? clk1 : clk0;

endmodule
