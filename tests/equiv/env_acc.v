// ============================================================================
// env_acc.v
// Equivalence environment of top_acc
// ============================================================================

module equiv_env_acc #(
    parameter TEST_MODE = 1'b0
) (
    input  wire        core_rst_request_n,
    input  wire [28:0] stat_prod,
    input  wire [4:0]  stat_lag,
    input  wire        stat_first,
    input  wire        stat_bank,
    input  wire        stat_toggle,
    input  wire        seq_ren,
    input  wire [4:0]  seq_raddr,
    output wire        trigger,
    output wire        env_core_rst_n
);

    // One step is half a clk_core period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    // The statistic port and the sequencer's reads are left free, which
    // covers every lane and every read order.
    miter m (
        .in_clk         (clk),
        .in_rst_n       (env_core_rst_n | TEST_MODE),
        .in_test_enable (TEST_MODE),
        .in_stat_prod   (stat_prod),
        .in_stat_lag    (stat_lag),
        .in_stat_first  (stat_first),
        .in_stat_bank   (stat_bank),
        .in_stat_toggle (stat_toggle),
        .in_seq_ren     (seq_ren),
        .in_seq_raddr   (seq_raddr),
        .trigger        (trigger)
    );

endmodule
