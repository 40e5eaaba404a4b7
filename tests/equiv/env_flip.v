// ============================================================================
// env_flip.v
// lane_cfg with bit 30 flipped in data words
// ============================================================================

`include "rxfe_defines.vh"

// top_mgmt's mutant 10 (and CI survivor 9) changes only the hold value of
// bit 30 of one link register, and every load writes the whole word, so the
// lane can see it only in a word held on the link over an edge. A header is
// never held, so the lane sees it only in data words. The gate side flips
// bit 30 whenever flip asks, the gold side never.
module equiv_link_plain (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire [31:0]                   cfg_data,
    input  wire                          cfg_valid,
    input  wire                          flip,
    output wire                          cfg_ready,
    output wire [31:0]                   rsp_data,
    output wire                          rsp_valid,
    input  wire                          rsp_ready,
    output wire [`RXFE_FIR_TAPS*10-1:0]  fir_i_coef,
    output wire [`RXFE_FIR_TAPS*10-1:0]  fir_q_coef,
    output wire [47:0]                   whiten_coef,
    output wire [1:0]                    window_code,
    input  wire [31:0]                   slips,
    input  wire [32:0]                   sum_ii,
    input  wire [32:0]                   sum_qq,
    input  wire [33:0]                   sum_iq,
    input  wire [1:0]                    sum_code,
    input  wire [15:0]                   sum_number
);

    lane_cfg u_cfg (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .cfg_data    (cfg_data),
        .cfg_valid   (cfg_valid),
        .cfg_ready   (cfg_ready),
        .rsp_data    (rsp_data),
        .rsp_valid   (rsp_valid),
        .rsp_ready   (rsp_ready),
        .fir_i_coef  (fir_i_coef),
        .fir_q_coef  (fir_q_coef),
        .whiten_coef (whiten_coef),
        .window_code (window_code),
        .slips       (slips),
        .sum_ii      (sum_ii),
        .sum_qq      (sum_qq),
        .sum_iq      (sum_iq),
        .sum_code    (sum_code),
        .sum_number  (sum_number)
    );

endmodule

module equiv_link_flip (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire [31:0]                   cfg_data,
    input  wire                          cfg_valid,
    input  wire                          flip,
    output wire                          cfg_ready,
    output wire [31:0]                   rsp_data,
    output wire                          rsp_valid,
    input  wire                          rsp_ready,
    output wire [`RXFE_FIR_TAPS*10-1:0]  fir_i_coef,
    output wire [`RXFE_FIR_TAPS*10-1:0]  fir_q_coef,
    output wire [47:0]                   whiten_coef,
    output wire [1:0]                    window_code,
    input  wire [31:0]                   slips,
    input  wire [32:0]                   sum_ii,
    input  wire [32:0]                   sum_qq,
    input  wire [33:0]                   sum_iq,
    input  wire [1:0]                    sum_code,
    input  wire [15:0]                   sum_number
);

    wire [31:0] word = {cfg_data[31], cfg_data[30] ^ flip, cfg_data[29:0]};

    lane_cfg u_cfg (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .cfg_data    (word),
        .cfg_valid   (cfg_valid),
        .cfg_ready   (cfg_ready),
        .rsp_data    (rsp_data),
        .rsp_valid   (rsp_valid),
        .rsp_ready   (rsp_ready),
        .fir_i_coef  (fir_i_coef),
        .fir_q_coef  (fir_q_coef),
        .whiten_coef (whiten_coef),
        .window_code (window_code),
        .slips       (slips),
        .sum_ii      (sum_ii),
        .sum_qq      (sum_qq),
        .sum_iq      (sum_iq),
        .sum_code    (sum_code),
        .sum_number  (sum_number)
    );

endmodule

// Bit 30 may flip only in a word that the lane takes as a data word. The
// framing follows the original lane.
module equiv_env_flip (
    input  wire        core_rst_request_n,
    input  wire [31:0] cfg_data,
    input  wire        cfg_valid,
    input  wire        flip,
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

    // Framing of the gold lane
    wire        header;
    wire        gold_ready;
    wire        gold_answer;
    wire [31:0] gold_answer_data;

    equiv_lane_model u_model (
        .clk       (clk),
        .rst_n     (env_core_rst_n),
        .cfg_valid (cfg_valid),
        .cfg_ready (gold_ready),
        .cfg_data  (cfg_data),
        .rsp_valid (gold_answer),
        .rsp_data  (gold_answer_data),
        .header    (header),
        .idle      (),
        .released  ()
    );

    miter m (
        .in_clk         (clk),
        .in_rst_n       (env_core_rst_n),
        .in_cfg_data    (cfg_data),
        .in_cfg_valid   (cfg_valid),
        .in_flip        (flip & !header),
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
