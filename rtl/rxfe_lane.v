// ============================================================================
// rxfe_lane.v
// Skew and imbalance correction of one polarization
// ============================================================================

`include "rxfe_defines.vh"

module rxfe_lane #(
    parameter FIR_TAPS = `RXFE_FIR_TAPS
) (
    input  wire        clk_adc,
    input  wire        adc_rst_n,
    input  wire [31:0] adc_data,
    input  wire        clk_core,
    input  wire        core_rst_n,
    output wire [39:0] eq_data,
    output wire        eq_valid,
    input  wire [31:0] cfg_data,
    input  wire        cfg_valid,
    output wire        cfg_ready,
    output wire [31:0] rsp_data,
    output wire        rsp_valid,
    input  wire        rsp_ready,
    output wire [28:0] stat_prod,
    output wire [4:0]  stat_lag,
    output wire        stat_first,
    output wire        stat_bank,
    output wire        stat_toggle,
    output wire        slip_vote,
    input  wire        pair_vote,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // Chains are stitched after synthesis.
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire clk_half;
    wire clk_adc_root;
    wire half_phase;
    wire rst_n;
    wire half_rst_n;
    wire adc_side_rst_n;
    wire adc_core_rst_n;

    lane_clk u_clk (
        .clk_core       (clk_core),
        .clk_adc        (clk_adc),
        .core_rst_n     (core_rst_n),
        .adc_rst_n      (adc_rst_n),
        .test_mode      (test_mode),
        .clk_half       (clk_half),
        .clk_adc_root   (clk_adc_root),
        .half_phase     (half_phase),
        .rst_n          (rst_n),
        .half_rst_n     (half_rst_n),
        .adc_side_rst_n (adc_side_rst_n),
        .adc_core_rst_n (adc_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Elastic buffer
    // ------------------------------------------------------------------------

    wire [31:0] eb_data;
    wire        eb_valid;
    wire [31:0] slips;
    wire        read_rst_n = rst_n & adc_core_rst_n;

    lane_eb u_eb (
        .clk_adc    (clk_adc_root),
        .adc_rst_n  (adc_side_rst_n),
        .adc_data   (adc_data),
        .clk        (clk_core),
        .rst_n      (rst_n),
        .read_rst_n (read_rst_n),
        .pair_vote  (pair_vote),
        .slip_vote  (slip_vote),
        .eb_data    (eb_data),
        .eb_valid   (eb_valid),
        .slips      (slips)
    );

    // ------------------------------------------------------------------------
    // FIR and whitening
    // ------------------------------------------------------------------------

    wire [FIR_TAPS*10-1:0] fir_i_coef;
    wire [FIR_TAPS*10-1:0] fir_q_coef;
    wire [47:0]            whiten_coef;
    wire [39:0]            fir_data;
    wire                   fir_valid;

    lane_fir #(.FIR_TAPS(FIR_TAPS)) u_fir (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .valid_rst_n (read_rst_n),
        .eb_data     (eb_data),
        .eb_valid    (eb_valid),
        .coef_i      (fir_i_coef),
        .coef_q      (fir_q_coef),
        .fir_data    (fir_data),
        .fir_valid   (fir_valid)
    );

    lane_whiten u_whiten (
        .clk         (clk_core),
        .rst_n       (read_rst_n),
        .fir_data    (fir_data),
        .fir_valid   (fir_valid),
        .whiten_coef (whiten_coef),
        .eq_data     (eq_data),
        .eq_valid    (eq_valid)
    );

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------

    wire [1:0]  window_code;
    wire [32:0] sum_ii;
    wire [32:0] sum_qq;
    wire [33:0] sum_iq;
    wire [1:0]  sum_code;
    wire [15:0] sum_number;

    lane_stat u_stat (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .clk_half    (clk_half),
        .half_rst_n  (half_rst_n),
        .half_phase  (half_phase),
        .raw_i       (eb_data[7:0]),
        .raw_q       ({eb_data[31:24], eb_data[15:8]}),
        .raw_valid   (eb_valid),
        .fir_i       (fir_data[9:0]),
        .fir_q       (fir_data[19:10]),
        .window_code (window_code),
        .stat_prod   (stat_prod),
        .stat_lag    (stat_lag),
        .stat_first  (stat_first),
        .stat_bank   (stat_bank),
        .stat_toggle (stat_toggle),
        .sum_ii      (sum_ii),
        .sum_qq      (sum_qq),
        .sum_iq      (sum_iq),
        .sum_code    (sum_code),
        .sum_number  (sum_number)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    lane_cfg #(.FIR_TAPS(FIR_TAPS)) u_cfg (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_enable (scan_en | test_mode),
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
