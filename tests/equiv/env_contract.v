// ============================================================================
// env_contract.v
// lane_cfg against the link model of the top's runs
// ============================================================================

// The link is driven freely, so the lane must keep to the model whatever
// the top sends.
module equiv_env_contract #(
    parameter ANY_TIME = 0
) (
    input  wire        core_rst_request_n,
    input  wire [31:0] cfg_data,
    input  wire        cfg_valid,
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

    // The run checks safety alone, so a release after 2 cycles or more
    // covers the 16 of the interface specification.
    equiv_reset_hold #(.CYCLES(2)) u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    // Lane
    wire        cfg_ready;
    wire [31:0] rsp_data;
    wire        rsp_valid;

    lane_cfg u_cfg (
        .clk         (clk),
        .rst_n       (env_core_rst_n),
        .test_enable (1'b0),
        .cfg_data    (cfg_data),
        .cfg_valid   (cfg_valid),
        .cfg_ready   (cfg_ready),
        .rsp_data    (rsp_data),
        .rsp_valid   (rsp_valid),
        .rsp_ready   (1'b1),
        .fir_i_coef  (),
        .fir_q_coef  (),
        .whiten_coef (),
        .window_code (),
        .slips       (slips),
        .sum_ii      (sum_ii),
        .sum_qq      (sum_qq),
        .sum_iq      (sum_iq),
        .sum_code    (sum_code),
        .sum_number  (sum_number)
    );

    // Link model
    wire header;
    wire idle;
    wire released;

    equiv_lane_model u_model (
        .clk       (clk),
        .rst_n     (env_core_rst_n),
        .cfg_valid (cfg_valid),
        .cfg_ready (cfg_ready),
        .cfg_data  (cfg_data),
        .rsp_valid (rsp_valid),
        .rsp_data  (rsp_data),
        .header    (header),
        .idle      (idle),
        .released  (released)
    );

    // Checks
    // A header that meets the lane idle and a cycle out of reset is taken
    // at once. ANY_TIME drops the idle condition, which the lane alone
    // cannot meet.
    wire check_owed_ready  = !idle & cfg_ready;
    wire check_idle_answer = idle & rsp_valid;
    wire check_header_wait = cfg_valid & header & !cfg_ready & released
                           & ((ANY_TIME != 0) | idle);

    assign trigger = check_owed_ready | check_idle_answer | check_header_wait;

endmodule
