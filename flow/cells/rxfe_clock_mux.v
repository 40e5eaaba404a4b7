// ============================================================================
// rxfe_clock_mux.v
// Synthesis view of the clock mux on NAND cells
// ============================================================================

// The kit has no mux cell. Each input passes its own NAND gate, so case
// analysis on select turns the unselected gate into a constant and the timer
// stops that clock there. An AO22 would let both clocks through.
module rxfe_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk
);

    wire select_n;
    wire clk0_n;
    wire clk1_n;

    INVx2_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    NAND2x2_ASAP7_75t_R u_gate0 (
        .A (clk0),
        .B (select_n),
        .Y (clk0_n)
    );

    NAND2x2_ASAP7_75t_R u_gate1 (
        .A (clk1),
        .B (select),
        .Y (clk1_n)
    );

    NAND2x2_ASAP7_75t_R u_mux (
        .A (clk0_n),
        .B (clk1_n),
        .Y (clk)
    );

endmodule
