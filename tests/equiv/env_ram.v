// ============================================================================
// env_ram.v
// Equivalence environment of rxfe_ram_32x46
// ============================================================================

module equiv_env_ram #(
    parameter TEST_MODE = 1'b0
) (
    input  wire        ren,
    input  wire [4:0]  raddr,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [39:0] wdata,
    output wire        trigger
);

    // One step is half a clk_core period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    // test_enable is scan_en | test_mode, with scan_en held at 0
    miter m (
        .in_clk         (clk),
        .in_ren         (ren),
        .in_raddr       (raddr),
        .in_wen         (wen),
        .in_waddr       (waddr),
        .in_wdata       (wdata),
        .in_test_enable (TEST_MODE),
        .trigger        (trigger)
    );

endmodule
