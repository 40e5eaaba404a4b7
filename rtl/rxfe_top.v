// ============================================================================
// rxfe_top.v
// Receiver front end top level, eight lanes and spine
// ============================================================================

module rxfe_top (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_adc0,
    input  wire        clk_adc1,
    input  wire        clk_adc2,
    input  wire        clk_adc3,
    input  wire        clk_adc4,
    input  wire        clk_adc5,
    input  wire        clk_adc6,
    input  wire        clk_adc7,
    input  wire        rst_adc0_n,
    input  wire        rst_adc1_n,
    input  wire        rst_adc2_n,
    input  wire        rst_adc3_n,
    input  wire        rst_adc4_n,
    input  wire        rst_adc5_n,
    input  wire        rst_adc6_n,
    input  wire        rst_adc7_n,
    input  wire [31:0] adc0_data,
    input  wire [31:0] adc1_data,
    input  wire [31:0] adc2_data,
    input  wire [31:0] adc3_data,
    input  wire [31:0] adc4_data,
    input  wire [31:0] adc5_data,
    input  wire [31:0] adc6_data,
    input  wire [31:0] adc7_data,
    output wire [39:0] eq0_data,
    output wire [39:0] eq1_data,
    output wire [39:0] eq2_data,
    output wire [39:0] eq3_data,
    output wire [39:0] eq4_data,
    output wire [39:0] eq5_data,
    output wire [39:0] eq6_data,
    output wire [39:0] eq7_data,
    output wire        eq0_valid,
    output wire        eq1_valid,
    output wire        eq2_valid,
    output wire        eq3_valid,
    output wire        eq4_valid,
    output wire        eq5_valid,
    output wire        eq6_valid,
    output wire        eq7_valid,
    input  wire [31:0] mgmt_in_data,
    input  wire        mgmt_in_valid,
    output wire        mgmt_in_ready,
    output wire [31:0] mgmt_out_data,
    output wire        mgmt_out_valid,
    input  wire        mgmt_out_ready,
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // ========================================================================
    // Spine nets
    // ========================================================================

    wire            clk;
    wire            rst_n;
    wire [7:0]      lane_rst_n;

    wire [8*40-1:0] lane_eq_data;
    wire [7:0]      lane_eq_valid;
    wire [8*40-1:0] eq_data;
    wire [7:0]      eq_valid;
    wire [7:0]      slip_vote;
    wire [7:0]      pair_vote;

    /* verilator lint_off MULTIDRIVEN */
    wire [8*32-1:0] cfg_data;
    /* verilator lint_on MULTIDRIVEN */
    wire [7:0]      cfg_valid;
    wire [7:0]      cfg_ready;
    wire [8*32-1:0] rsp_data;
    wire [7:0]      rsp_valid;

    wire [8*29-1:0] stat_prod;
    wire [8*5-1:0]  stat_lag;
    wire [7:0]      stat_first;
    wire [7:0]      stat_bank;
    wire [7:0]      stat_toggle;

    wire [7:0]      seq_ren;
    wire [4:0]      seq_raddr;
    wire [8*40-1:0] seq_rdata;
    wire [7:0]      window_end;
    wire [7:0]      done_bank;

    // Scan chains are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]     lane_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 16'd0;

    // Every clock gate opens in scan and in test mode
    wire            test_enable = scan_en | test_mode;

    // ========================================================================
    // Clock root, resets and east-edge registers
    // ========================================================================

    top_io u_io (
        .clk_core      (clk_core),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .rst_core_n    (rst_core_n),
        .clk           (clk),
        .rst_n         (rst_n),
        .lane_rst_n    (lane_rst_n),
        .lane_eq_data  (lane_eq_data),
        .lane_eq_valid (lane_eq_valid),
        .eq_data       (eq_data),
        .eq_valid      (eq_valid),
        .slip_vote     (slip_vote),
        .pair_vote     (pair_vote)
    );

    assign eq0_data  = eq_data[39:0];
    assign eq1_data  = eq_data[79:40];
    assign eq2_data  = eq_data[119:80];
    assign eq3_data  = eq_data[159:120];
    assign eq4_data  = eq_data[199:160];
    assign eq5_data  = eq_data[239:200];
    assign eq6_data  = eq_data[279:240];
    assign eq7_data  = eq_data[319:280];
    assign eq0_valid = eq_valid[0];
    assign eq1_valid = eq_valid[1];
    assign eq2_valid = eq_valid[2];
    assign eq3_valid = eq_valid[3];
    assign eq4_valid = eq_valid[4];
    assign eq5_valid = eq_valid[5];
    assign eq6_valid = eq_valid[6];
    assign eq7_valid = eq_valid[7];

    // ========================================================================
    // Lanes
    // ========================================================================

    // rsp_ready is tied high at every lane. Room for a host response is
    // reserved before its request leaves, and the sequencer port takes every
    // word, so no response ever waits.

    rxfe_lane u_lane0 (
        .clk_adc     (clk_adc0),
        .adc_rst_n   (rst_adc0_n),
        .adc_data    (adc0_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[0]),
        .eq_data     (lane_eq_data[39:0]),
        .eq_valid    (lane_eq_valid[0]),
        .cfg_data    (cfg_data[31:0]),
        .cfg_valid   (cfg_valid[0]),
        .cfg_ready   (cfg_ready[0]),
        .rsp_data    (rsp_data[31:0]),
        .rsp_valid   (rsp_valid[0]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[28:0]),
        .stat_lag    (stat_lag[4:0]),
        .stat_first  (stat_first[0]),
        .stat_bank   (stat_bank[0]),
        .stat_toggle (stat_toggle[0]),
        .slip_vote   (slip_vote[0]),
        .pair_vote   (pair_vote[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1:0]),
        .scan_out    (lane_scan_out[1:0])
    );

    rxfe_lane u_lane1 (
        .clk_adc     (clk_adc1),
        .adc_rst_n   (rst_adc1_n),
        .adc_data    (adc1_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[1]),
        .eq_data     (lane_eq_data[79:40]),
        .eq_valid    (lane_eq_valid[1]),
        .cfg_data    (cfg_data[63:32]),
        .cfg_valid   (cfg_valid[1]),
        .cfg_ready   (cfg_ready[1]),
        .rsp_data    (rsp_data[63:32]),
        .rsp_valid   (rsp_valid[1]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[57:29]),
        .stat_lag    (stat_lag[9:5]),
        .stat_first  (stat_first[1]),
        .stat_bank   (stat_bank[1]),
        .stat_toggle (stat_toggle[1]),
        .slip_vote   (slip_vote[1]),
        .pair_vote   (pair_vote[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:2]),
        .scan_out    (lane_scan_out[3:2])
    );

    rxfe_lane u_lane2 (
        .clk_adc     (clk_adc2),
        .adc_rst_n   (rst_adc2_n),
        .adc_data    (adc2_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[2]),
        .eq_data     (lane_eq_data[119:80]),
        .eq_valid    (lane_eq_valid[2]),
        .cfg_data    (cfg_data[95:64]),
        .cfg_valid   (cfg_valid[2]),
        .cfg_ready   (cfg_ready[2]),
        .rsp_data    (rsp_data[95:64]),
        .rsp_valid   (rsp_valid[2]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[86:58]),
        .stat_lag    (stat_lag[14:10]),
        .stat_first  (stat_first[2]),
        .stat_bank   (stat_bank[2]),
        .stat_toggle (stat_toggle[2]),
        .slip_vote   (slip_vote[2]),
        .pair_vote   (pair_vote[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:4]),
        .scan_out    (lane_scan_out[5:4])
    );

    rxfe_lane u_lane3 (
        .clk_adc     (clk_adc3),
        .adc_rst_n   (rst_adc3_n),
        .adc_data    (adc3_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[3]),
        .eq_data     (lane_eq_data[159:120]),
        .eq_valid    (lane_eq_valid[3]),
        .cfg_data    (cfg_data[127:96]),
        .cfg_valid   (cfg_valid[3]),
        .cfg_ready   (cfg_ready[3]),
        .rsp_data    (rsp_data[127:96]),
        .rsp_valid   (rsp_valid[3]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[115:87]),
        .stat_lag    (stat_lag[19:15]),
        .stat_first  (stat_first[3]),
        .stat_bank   (stat_bank[3]),
        .stat_toggle (stat_toggle[3]),
        .slip_vote   (slip_vote[3]),
        .pair_vote   (pair_vote[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:6]),
        .scan_out    (lane_scan_out[7:6])
    );

    rxfe_lane u_lane4 (
        .clk_adc     (clk_adc4),
        .adc_rst_n   (rst_adc4_n),
        .adc_data    (adc4_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[4]),
        .eq_data     (lane_eq_data[199:160]),
        .eq_valid    (lane_eq_valid[4]),
        .cfg_data    (cfg_data[159:128]),
        .cfg_valid   (cfg_valid[4]),
        .cfg_ready   (cfg_ready[4]),
        .rsp_data    (rsp_data[159:128]),
        .rsp_valid   (rsp_valid[4]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[144:116]),
        .stat_lag    (stat_lag[24:20]),
        .stat_first  (stat_first[4]),
        .stat_bank   (stat_bank[4]),
        .stat_toggle (stat_toggle[4]),
        .slip_vote   (slip_vote[4]),
        .pair_vote   (pair_vote[4]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[9:8]),
        .scan_out    (lane_scan_out[9:8])
    );

    rxfe_lane u_lane5 (
        .clk_adc     (clk_adc5),
        .adc_rst_n   (rst_adc5_n),
        .adc_data    (adc5_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[5]),
        .eq_data     (lane_eq_data[239:200]),
        .eq_valid    (lane_eq_valid[5]),
        .cfg_data    (cfg_data[191:160]),
        .cfg_valid   (cfg_valid[5]),
        .cfg_ready   (cfg_ready[5]),
        .rsp_data    (rsp_data[191:160]),
        .rsp_valid   (rsp_valid[5]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[173:145]),
        .stat_lag    (stat_lag[29:25]),
        .stat_first  (stat_first[5]),
        .stat_bank   (stat_bank[5]),
        .stat_toggle (stat_toggle[5]),
        .slip_vote   (slip_vote[5]),
        .pair_vote   (pair_vote[5]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:10]),
        .scan_out    (lane_scan_out[11:10])
    );

    rxfe_lane u_lane6 (
        .clk_adc     (clk_adc6),
        .adc_rst_n   (rst_adc6_n),
        .adc_data    (adc6_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[6]),
        .eq_data     (lane_eq_data[279:240]),
        .eq_valid    (lane_eq_valid[6]),
        .cfg_data    (cfg_data[223:192]),
        .cfg_valid   (cfg_valid[6]),
        .cfg_ready   (cfg_ready[6]),
        .rsp_data    (rsp_data[223:192]),
        .rsp_valid   (rsp_valid[6]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[202:174]),
        .stat_lag    (stat_lag[34:30]),
        .stat_first  (stat_first[6]),
        .stat_bank   (stat_bank[6]),
        .stat_toggle (stat_toggle[6]),
        .slip_vote   (slip_vote[6]),
        .pair_vote   (pair_vote[6]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[13:12]),
        .scan_out    (lane_scan_out[13:12])
    );

    rxfe_lane u_lane7 (
        .clk_adc     (clk_adc7),
        .adc_rst_n   (rst_adc7_n),
        .adc_data    (adc7_data),
        .clk_core    (clk),
        .core_rst_n  (lane_rst_n[7]),
        .eq_data     (lane_eq_data[319:280]),
        .eq_valid    (lane_eq_valid[7]),
        .cfg_data    (cfg_data[255:224]),
        .cfg_valid   (cfg_valid[7]),
        .cfg_ready   (cfg_ready[7]),
        .rsp_data    (rsp_data[255:224]),
        .rsp_valid   (rsp_valid[7]),
        .rsp_ready   (1'b1),
        .stat_prod   (stat_prod[231:203]),
        .stat_lag    (stat_lag[39:35]),
        .stat_first  (stat_first[7]),
        .stat_bank   (stat_bank[7]),
        .stat_toggle (stat_toggle[7]),
        .slip_vote   (slip_vote[7]),
        .pair_vote   (pair_vote[7]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:14]),
        .scan_out    (lane_scan_out[15:14])
    );

    // ========================================================================
    // Lag accumulators
    // ========================================================================

    top_acc u_acc0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[28:0]),
        .stat_lag    (stat_lag[4:0]),
        .stat_first  (stat_first[0]),
        .stat_bank   (stat_bank[0]),
        .stat_toggle (stat_toggle[0]),
        .seq_ren     (seq_ren[0]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[39:0]),
        .window_end  (window_end[0]),
        .done_bank   (done_bank[0])
    );

    top_acc u_acc1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[57:29]),
        .stat_lag    (stat_lag[9:5]),
        .stat_first  (stat_first[1]),
        .stat_bank   (stat_bank[1]),
        .stat_toggle (stat_toggle[1]),
        .seq_ren     (seq_ren[1]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[79:40]),
        .window_end  (window_end[1]),
        .done_bank   (done_bank[1])
    );

    top_acc u_acc2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[86:58]),
        .stat_lag    (stat_lag[14:10]),
        .stat_first  (stat_first[2]),
        .stat_bank   (stat_bank[2]),
        .stat_toggle (stat_toggle[2]),
        .seq_ren     (seq_ren[2]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[119:80]),
        .window_end  (window_end[2]),
        .done_bank   (done_bank[2])
    );

    top_acc u_acc3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[115:87]),
        .stat_lag    (stat_lag[19:15]),
        .stat_first  (stat_first[3]),
        .stat_bank   (stat_bank[3]),
        .stat_toggle (stat_toggle[3]),
        .seq_ren     (seq_ren[3]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[159:120]),
        .window_end  (window_end[3]),
        .done_bank   (done_bank[3])
    );

    top_acc u_acc4 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[144:116]),
        .stat_lag    (stat_lag[24:20]),
        .stat_first  (stat_first[4]),
        .stat_bank   (stat_bank[4]),
        .stat_toggle (stat_toggle[4]),
        .seq_ren     (seq_ren[4]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[199:160]),
        .window_end  (window_end[4]),
        .done_bank   (done_bank[4])
    );

    top_acc u_acc5 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[173:145]),
        .stat_lag    (stat_lag[29:25]),
        .stat_first  (stat_first[5]),
        .stat_bank   (stat_bank[5]),
        .stat_toggle (stat_toggle[5]),
        .seq_ren     (seq_ren[5]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[239:200]),
        .window_end  (window_end[5]),
        .done_bank   (done_bank[5])
    );

    top_acc u_acc6 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[202:174]),
        .stat_lag    (stat_lag[34:30]),
        .stat_first  (stat_first[6]),
        .stat_bank   (stat_bank[6]),
        .stat_toggle (stat_toggle[6]),
        .seq_ren     (seq_ren[6]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[279:240]),
        .window_end  (window_end[6]),
        .done_bank   (done_bank[6])
    );

    top_acc u_acc7 (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .stat_prod   (stat_prod[231:203]),
        .stat_lag    (stat_lag[39:35]),
        .stat_first  (stat_first[7]),
        .stat_bank   (stat_bank[7]),
        .stat_toggle (stat_toggle[7]),
        .seq_ren     (seq_ren[7]),
        .seq_raddr   (seq_raddr),
        .seq_rdata   (seq_rdata[319:280]),
        .window_end  (window_end[7]),
        .done_bank   (done_bank[7])
    );

    // ========================================================================
    // Estimation and update sequence
    // ========================================================================

    wire        est_start;
    wire        est_word_valid;
    wire [39:0] est_word;
    wire        est_min_ready;
    wire [4:0]  est_min_index;
    wire        est_done;
    wire        est_reject;
    wire [2:0]  est_reason;
    wire        est_clamp;
    wire [15:0] est_skew;
    wire [69:0] est_coef_i;
    wire [69:0] est_coef_q;

    wire        cordic_start;
    wire [39:0] cordic_sum_ii;
    wire [39:0] cordic_sum_qq;
    wire [39:0] cordic_sum_iq;
    wire [1:0]  cordic_code;
    wire        cordic_done;
    wire        cordic_reject;
    wire        cordic_clamp;
    wire [11:0] cordic_w11;
    wire [11:0] cordic_w12;
    wire [11:0] cordic_w21;
    wire [11:0] cordic_w22;

    wire        seq_req_valid;
    wire [31:0] seq_req_data;
    wire [2:0]  seq_req_lane;
    wire        seq_req_last;
    wire        seq_req_hold;
    wire        seq_req_ready;
    wire        seq_rsp_valid;
    wire [31:0] seq_rsp_data;
    wire        seq_rsp_last;

    wire        auto_update;
    wire [7:0]  lane_manual;
    wire        control_written;
    wire [31:0] flat_floor;
    wire [31:0] eig_floor;
    wire [9:0]  target;
    wire [7:0]  reg_addr;
    wire [31:0] reg_rdata;
    wire        status_clear;
    wire [15:0] status_clear_mask;

    top_est u_est (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (est_start),
        .word_valid  (est_word_valid),
        .word        (est_word),
        .flat_floor  (flat_floor),
        .min_ready   (est_min_ready),
        .min_index   (est_min_index),
        .done        (est_done),
        .reject      (est_reject),
        .reason      (est_reason),
        .clamp       (est_clamp),
        .skew        (est_skew),
        .coef_i      (est_coef_i),
        .coef_q      (est_coef_q)
    );

    top_cordic u_cordic (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (cordic_start),
        .sum_ii      (cordic_sum_ii),
        .sum_qq      (cordic_sum_qq),
        .sum_iq      (cordic_sum_iq),
        .code        (cordic_code),
        .target      (target),
        .eig_floor   (eig_floor),
        .done        (cordic_done),
        .reject      (cordic_reject),
        .clamp       (cordic_clamp),
        .w11         (cordic_w11),
        .w12         (cordic_w12),
        .w21         (cordic_w21),
        .w22         (cordic_w22)
    );

    top_seq u_seq (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .window_end        (window_end),
        .done_bank         (done_bank),
        .seq_ren           (seq_ren),
        .seq_raddr         (seq_raddr),
        .seq_rdata         (seq_rdata),
        .est_start         (est_start),
        .est_word_valid    (est_word_valid),
        .est_word          (est_word),
        .est_min_ready     (est_min_ready),
        .est_min_index     (est_min_index),
        .est_done          (est_done),
        .est_reject        (est_reject),
        .est_reason        (est_reason),
        .est_clamp         (est_clamp),
        .est_skew          (est_skew),
        .est_coef_i        (est_coef_i),
        .est_coef_q        (est_coef_q),
        .cordic_start      (cordic_start),
        .cordic_sum_ii     (cordic_sum_ii),
        .cordic_sum_qq     (cordic_sum_qq),
        .cordic_sum_iq     (cordic_sum_iq),
        .cordic_code       (cordic_code),
        .cordic_done       (cordic_done),
        .cordic_reject     (cordic_reject),
        .cordic_clamp      (cordic_clamp),
        .cordic_w11        (cordic_w11),
        .cordic_w12        (cordic_w12),
        .cordic_w21        (cordic_w21),
        .cordic_w22        (cordic_w22),
        .seq_req_valid     (seq_req_valid),
        .seq_req_data      (seq_req_data),
        .seq_req_lane      (seq_req_lane),
        .seq_req_last      (seq_req_last),
        .seq_req_hold      (seq_req_hold),
        .seq_req_ready     (seq_req_ready),
        .seq_rsp_valid     (seq_rsp_valid),
        .seq_rsp_data      (seq_rsp_data),
        .seq_rsp_last      (seq_rsp_last),
        .auto_update       (auto_update),
        .lane_manual       (lane_manual),
        .control_written   (control_written),
        .flat_floor        (flat_floor),
        .reg_addr          (reg_addr),
        .reg_rdata         (reg_rdata),
        .status_clear      (status_clear),
        .status_clear_mask (status_clear_mask)
    );

    // ========================================================================
    // Management
    // ========================================================================

    top_mgmt u_mgmt (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .mgmt_in_data      (mgmt_in_data),
        .mgmt_in_valid     (mgmt_in_valid),
        .mgmt_in_ready     (mgmt_in_ready),
        .mgmt_out_data     (mgmt_out_data),
        .mgmt_out_valid    (mgmt_out_valid),
        .mgmt_out_ready    (mgmt_out_ready),
        .cfg_data          (cfg_data),
        .cfg_valid         (cfg_valid),
        .cfg_ready         (cfg_ready),
        .rsp_data          (rsp_data),
        .rsp_valid         (rsp_valid),
        .seq_req_valid     (seq_req_valid),
        .seq_req_data      (seq_req_data),
        .seq_req_lane      (seq_req_lane),
        .seq_req_last      (seq_req_last),
        .seq_req_hold      (seq_req_hold),
        .seq_req_ready     (seq_req_ready),
        .seq_rsp_valid     (seq_rsp_valid),
        .seq_rsp_data      (seq_rsp_data),
        .seq_rsp_last      (seq_rsp_last),
        .auto_update       (auto_update),
        .lane_manual       (lane_manual),
        .control_written   (control_written),
        .flat_floor        (flat_floor),
        .eig_floor         (eig_floor),
        .target            (target),
        .reg_addr          (reg_addr),
        .reg_rdata         (reg_rdata),
        .status_clear      (status_clear),
        .status_clear_mask (status_clear_mask)
    );

endmodule
