// ============================================================================
// env_cfg.v
// Equivalence environment of lane_cfg
// ============================================================================

module equiv_env_cfg #(
    parameter TEST_MODE  = 1'b0,
    parameter HEADER_LOW = 0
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

    // Header words
    // With HEADER_LOW set, bit 30 (op bit 2) of every header is 0, as the
    // top's header run proves. The framing follows the gold lane.
    wire        header;
    wire        gold_ready;
    wire        gold_answer;
    wire [31:0] gold_answer_data;
    wire [31:0] link_word = {cfg_data[31], cfg_data[30] & !((HEADER_LOW != 0) & header),
                             cfg_data[29:0]};

    equiv_lane_model u_model (
        .clk       (clk),
        .rst_n     (env_core_rst_n | TEST_MODE),
        .cfg_valid (cfg_valid),
        .cfg_ready (gold_ready),
        .cfg_data  (link_word),
        .rsp_valid (gold_answer),
        .rsp_data  (gold_answer_data),
        .header    (header),
        .idle      (),
        .released  ()
    );

    // The lane gives lane_cfg its registered core reset, forced off in test
    // mode, and scan_en | test_mode as the gates' test enable.
    miter m (
        .in_clk         (clk),
        .in_rst_n       (env_core_rst_n | TEST_MODE),
        .in_test_enable (TEST_MODE),
        .in_cfg_data    (link_word),
        .in_cfg_valid   (cfg_valid),
        .in_rsp_ready   (rsp_ready),
        .in_slips       (slips),
        .in_sum_ii      (sum_ii),
        .in_sum_qq      (sum_qq),
        .in_sum_iq      (sum_iq),
        .in_sum_code    (sum_code),
        .in_sum_number  (sum_number),
        .gold_cfg_ready (gold_ready),
        .gold_rsp_valid (gold_answer),
        .gold_rsp_data  (gold_answer_data),
        .trigger        (trigger)
    );

endmodule
