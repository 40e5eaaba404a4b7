// ============================================================================
// env_cfg.v
// Equivalence environment of lane_cfg
// ============================================================================

module equiv_env_cfg #(
    parameter TEST_MODE = 1'b0
) (
    input  wire        core_rst_request_n,
    input  wire [31:0] cfg_data,
    input  wire        cfg_valid,
    input  wire        rsp_ready,
    input  wire [31:0] slips,
    input  wire [32:0] sum_ii,
    input  wire [32:0] sum_qq,
    input  wire [33:0] sum_iq,
    input  wire [1:0]  sum_code,
    input  wire [15:0] sum_number,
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

    // The lane gives lane_cfg its registered core reset, forced off in test
    // mode, and scan_en | test_mode as the gates' test enable.
    miter m (
        .in_clk         (clk),
        .in_rst_n       (env_core_rst_n | TEST_MODE),
        .in_test_enable (TEST_MODE),
        .in_cfg_data    (cfg_data),
        .in_cfg_valid   (cfg_valid),
        .in_rsp_ready   (rsp_ready),
        .in_slips       (slips),
        .in_sum_ii      (sum_ii),
        .in_sum_qq      (sum_qq),
        .in_sum_iq      (sum_iq),
        .in_sum_code    (sum_code),
        .in_sum_number  (sum_number),
        .trigger        (trigger)
    );

endmodule
