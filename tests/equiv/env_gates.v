// ============================================================================
// env_gates.v
// Top register-group gates opened in function mode
// ============================================================================

`include "rxfe_defines.vh"

// ----------------------------------------------------------------------------
// Views of one side
// ----------------------------------------------------------------------------
// With SEEN set, the view shows status_clear_mask only in the cycles where
// top_seq reads it, with status_clear or control_written high, and 0 in
// the others.
module equiv_mgmt_view #(
    parameter SEEN = 0
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            test_enable,
    input  wire [31:0]     mgmt_in_data,
    input  wire            mgmt_in_valid,
    output wire            mgmt_in_ready,
    output wire [31:0]     mgmt_out_data,
    output wire            mgmt_out_valid,
    input  wire            mgmt_out_ready,
    output wire [8*32-1:0] cfg_data,
    output wire [7:0]      cfg_valid,
    input  wire [7:0]      cfg_ready,
    input  wire [8*32-1:0] rsp_data,
    input  wire [7:0]      rsp_valid,
    input  wire            seq_req_valid,
    input  wire [31:0]     seq_req_data,
    input  wire [2:0]      seq_req_lane,
    input  wire            seq_req_last,
    input  wire            seq_req_hold,
    output wire            seq_req_ready,
    output wire            seq_rsp_valid,
    output wire [31:0]     seq_rsp_data,
    output wire            seq_rsp_last,
    output wire            auto_update,
    output wire [7:0]      lane_manual,
    output wire            control_written,
    output wire [31:0]     flat_floor,
    output wire [31:0]     eig_floor,
    output wire [9:0]      target,
    output wire [7:0]      reg_addr,
    input  wire [31:0]     reg_rdata,
    output wire            status_clear,
    output wire [15:0]     status_clear_mask
);

    wire [15:0] mask;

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
        .status_clear_mask (mask)
    );

    assign status_clear_mask = (!SEEN || status_clear || control_written) ? mask : 16'd0;

endmodule

// With SEEN set, est_word shows only while est_word_valid is high, the one
// cycle in which top_est loads it. With OTHER set, status_clear_mask is
// taken from mask_other outside the cycles that read it, as a side whose
// top_mgmt loads it on every edge would give it.
module equiv_seq_view #(
    parameter SEEN  = 0,
    parameter OTHER = 0
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            test_enable,
    input  wire [7:0]      window_end,
    input  wire [7:0]      done_bank,
    output wire [7:0]      seq_ren,
    output wire [4:0]      seq_raddr,
    input  wire [8*40-1:0] seq_rdata,
    output wire            est_start,
    output wire            est_word_valid,
    output wire [39:0]     est_word,
    input  wire            est_min_ready,
    input  wire [4:0]      est_min_index,
    input  wire            est_done,
    input  wire            est_reject,
    input  wire [2:0]      est_reason,
    input  wire            est_clamp,
    input  wire [15:0]     est_skew,
    input  wire [69:0]     est_coef_i,
    input  wire [69:0]     est_coef_q,
    output wire            cordic_start,
    output wire [39:0]     cordic_sum_ii,
    output wire [39:0]     cordic_sum_qq,
    output wire [39:0]     cordic_sum_iq,
    output wire [1:0]      cordic_code,
    input  wire            cordic_done,
    input  wire            cordic_reject,
    input  wire            cordic_clamp,
    input  wire [11:0]     cordic_w11,
    input  wire [11:0]     cordic_w12,
    input  wire [11:0]     cordic_w21,
    input  wire [11:0]     cordic_w22,
    output wire            seq_req_valid,
    output wire [31:0]     seq_req_data,
    output wire [2:0]      seq_req_lane,
    output wire            seq_req_last,
    output wire            seq_req_hold,
    input  wire            seq_req_ready,
    input  wire            seq_rsp_valid,
    input  wire [31:0]     seq_rsp_data,
    input  wire            seq_rsp_last,
    input  wire            auto_update,
    input  wire [7:0]      lane_manual,
    input  wire            control_written,
    input  wire [31:0]     flat_floor,
    input  wire [7:0]      reg_addr,
    output wire [31:0]     reg_rdata,
    input  wire            status_clear,
    input  wire [15:0]     status_clear_mask,
    input  wire [15:0]     mask_other
);

    wire [39:0] word;
    wire        read  = status_clear | control_written;
    wire [15:0] mask  = (!OTHER || read) ? status_clear_mask : mask_other;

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
        .est_word          (word),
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
        .status_clear_mask (mask)
    );

    assign est_word = (!SEEN || est_word_valid) ? word : 40'd0;

endmodule

// With OTHER set, word is taken from word_other while word_valid is low,
// as a side whose top_seq loads est_word on every edge would give it.
module equiv_est_view #(
    parameter OTHER = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        start,
    input  wire        word_valid,
    input  wire [39:0] word,
    input  wire [39:0] word_other,
    input  wire [31:0] flat_floor,
    output wire        min_ready,
    output wire [4:0]  min_index,
    output wire        done,
    output wire        reject,
    output wire [2:0]  reason,
    output wire        clamp,
    output wire [15:0] skew,
    output wire [69:0] coef_i,
    output wire [69:0] coef_q
);

    top_est u_est (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (start),
        .word_valid  (word_valid),
        .word        ((!OTHER || word_valid) ? word : word_other),
        .flat_floor  (flat_floor),
        .min_ready   (min_ready),
        .min_index   (min_index),
        .done        (done),
        .reject      (reject),
        .reason      (reason),
        .clamp       (clamp),
        .skew        (skew),
        .coef_i      (coef_i),
        .coef_q      (coef_q)
    );

endmodule

// ----------------------------------------------------------------------------
// Lane response words
// ----------------------------------------------------------------------------
// lane_cfg drives rsp_valid and rsp_data from flops on clk and loads
// rsp_data only on an edge that leaves rsp_valid high. Its rsp_data has no
// reset, so it starts at 0 as every flop of these runs does.
module equiv_lane_words (
    input  wire            clk,
    input  wire [7:0]      valid_next,
    input  wire [8*32-1:0] data_next,
    output reg  [7:0]      rsp_valid,
    output reg  [8*32-1:0] rsp_data
);

    integer link;

    always @(posedge clk) begin
        rsp_valid <= valid_next;
        for (link = 0; link < 8; link = link + 1)
            if (valid_next[link])
                rsp_data[32*link +: 32] <= data_next[32*link +: 32];
    end

endmodule

// ============================================================================
// Environments
// ============================================================================
// One step is half a clk_core period. test_enable is scan_en | test_mode,
// with scan_en held at 0.

module equiv_env_mgmt_gates #(
    parameter TEST_MODE = 1'b0,
    parameter LANE_RULE = 0
) (
    input  wire            core_rst_request_n,
    input  wire [31:0]     mgmt_in_data,
    input  wire            mgmt_in_valid,
    input  wire            mgmt_out_ready,
    input  wire [7:0]      cfg_ready,
    input  wire [8*32-1:0] rsp_data,
    input  wire [7:0]      rsp_valid,
    input  wire            seq_req_valid,
    input  wire [31:0]     seq_req_data,
    input  wire [2:0]      seq_req_lane,
    input  wire            seq_req_last,
    input  wire            seq_req_hold,
    input  wire [31:0]     reg_rdata,
    output wire            trigger,
    output wire            env_core_rst_n
);

    reg clk;

    always @($global_clock)
        clk <= !clk;

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    wire [7:0]      lane_valid;
    wire [8*32-1:0] lane_data;

    equiv_lane_words u_lanes (
        .clk        (clk),
        .valid_next (rsp_valid),
        .data_next  (rsp_data),
        .rsp_valid  (lane_valid),
        .rsp_data   (lane_data)
    );

    miter m (
        .in_clk            (clk),
        .in_rst_n          (env_core_rst_n | TEST_MODE),
        .in_test_enable    (TEST_MODE),
        .in_mgmt_in_data   (mgmt_in_data),
        .in_mgmt_in_valid  (mgmt_in_valid),
        .in_mgmt_out_ready (mgmt_out_ready),
        .in_cfg_ready      (cfg_ready),
        .in_rsp_data       (LANE_RULE ? lane_data : rsp_data),
        .in_rsp_valid      (LANE_RULE ? lane_valid : rsp_valid),
        .in_seq_req_valid  (seq_req_valid),
        .in_seq_req_data   (seq_req_data),
        .in_seq_req_lane   (seq_req_lane),
        .in_seq_req_last   (seq_req_last),
        .in_seq_req_hold   (seq_req_hold),
        .in_reg_rdata      (reg_rdata),
        .trigger           (trigger)
    );

endmodule

module equiv_env_seq_gates #(
    parameter TEST_MODE = 1'b0
) (
    input  wire            core_rst_request_n,
    input  wire [7:0]      window_end,
    input  wire [7:0]      done_bank,
    input  wire [8*40-1:0] seq_rdata,
    input  wire            est_min_ready,
    input  wire [4:0]      est_min_index,
    input  wire            est_done,
    input  wire            est_reject,
    input  wire [2:0]      est_reason,
    input  wire            est_clamp,
    input  wire [15:0]     est_skew,
    input  wire [69:0]     est_coef_i,
    input  wire [69:0]     est_coef_q,
    input  wire            cordic_done,
    input  wire            cordic_reject,
    input  wire            cordic_clamp,
    input  wire [11:0]     cordic_w11,
    input  wire [11:0]     cordic_w12,
    input  wire [11:0]     cordic_w21,
    input  wire [11:0]     cordic_w22,
    input  wire            seq_req_ready,
    input  wire            seq_rsp_valid,
    input  wire [31:0]     seq_rsp_data,
    input  wire            seq_rsp_last,
    input  wire            auto_update,
    input  wire [7:0]      lane_manual,
    input  wire            control_written,
    input  wire [31:0]     flat_floor,
    input  wire [7:0]      reg_addr,
    input  wire            status_clear,
    input  wire [15:0]     status_clear_mask,
    input  wire [15:0]     mask_other,
    output wire            trigger,
    output wire            env_core_rst_n
);

    reg clk;

    always @($global_clock)
        clk <= !clk;

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    miter m (
        .in_clk               (clk),
        .in_rst_n             (env_core_rst_n | TEST_MODE),
        .in_test_enable       (TEST_MODE),
        .in_window_end        (window_end),
        .in_done_bank         (done_bank),
        .in_seq_rdata         (seq_rdata),
        .in_est_min_ready     (est_min_ready),
        .in_est_min_index     (est_min_index),
        .in_est_done          (est_done),
        .in_est_reject        (est_reject),
        .in_est_reason        (est_reason),
        .in_est_clamp         (est_clamp),
        .in_est_skew          (est_skew),
        .in_est_coef_i        (est_coef_i),
        .in_est_coef_q        (est_coef_q),
        .in_cordic_done       (cordic_done),
        .in_cordic_reject     (cordic_reject),
        .in_cordic_clamp      (cordic_clamp),
        .in_cordic_w11        (cordic_w11),
        .in_cordic_w12        (cordic_w12),
        .in_cordic_w21        (cordic_w21),
        .in_cordic_w22        (cordic_w22),
        .in_seq_req_ready     (seq_req_ready),
        .in_seq_rsp_valid     (seq_rsp_valid),
        .in_seq_rsp_data      (seq_rsp_data),
        .in_seq_rsp_last      (seq_rsp_last),
        .in_auto_update       (auto_update),
        .in_lane_manual       (lane_manual),
        .in_control_written   (control_written),
        .in_flat_floor        (flat_floor),
        .in_reg_addr          (reg_addr),
        .in_status_clear      (status_clear),
        .in_status_clear_mask (status_clear_mask),
        .in_mask_other        (mask_other),
        .trigger              (trigger)
    );

endmodule

module equiv_env_est_gates #(
    parameter TEST_MODE = 1'b0,
    parameter FACTS     = 0,
    parameter PRIME     = 0
) (
    input  wire        core_rst_request_n,
    input  wire        start,
    input  wire        word_valid,
    input  wire [39:0] word,
    input  wire [39:0] word_other,
    input  wire [31:0] flat_floor,
    output wire        trigger,
    output wire        env_core_rst_n
);

    reg clk;

    always @($global_clock)
        clk <= !clk;

    // Guided trace
    // With PRIME set, the reset is released after 16 cycles, start comes in
    // cycle PRIME alone, word_valid is high in every cycle and flat_floor is
    // 0. The 32 scan words fall to 0 at lag 16 and rise again, and the
    // solver sets only the three words that follow. The curve then reaches
    // SKEW some 124 steps after the first edge, deeper than an open search
    // of the plain miter gets.
    reg  [6:0] cycles;

    always @(posedge clk)
        if (cycles != 7'd127)
            cycles <= cycles + 7'd1;

    wire        primed   = (PRIME != 0);
    wire [6:0]  lag      = cycles - PRIME;
    wire [4:0]  distance = (lag < 7'd16) ? 5'd16 - lag[4:0] : lag[4:0] - 5'd16;
    wire        scan     = (cycles >= PRIME) & (lag < 7'd32);
    wire [39:0] pattern  = {29'd0, distance, 6'd0};

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (primed | core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    wire ports_differ;

    miter m (
        .in_clk         (clk),
        .in_rst_n       (env_core_rst_n | TEST_MODE),
        .in_test_enable (TEST_MODE),
        .in_start       (primed ? (cycles == PRIME) : start),
        .in_word_valid  (primed | word_valid),
        .in_word        ((primed & scan) ? pattern : word),
        .in_word_other  (word_other),
        .in_flat_floor  (primed ? 32'd0 : flat_floor),
        .trigger        (ports_differ)
    );

    // Read-window invariants
    // The probes stay undriven here and are tied to the registers of both
    // sides after flatten.
    wire [2:0]  probe_gold_state;
    wire [4:0]  probe_gold_count;
    wire        probe_gold_start_q;
    wire        probe_gold_valid_q;
    wire [39:0] probe_gold_word_q;
    wire [39:0] probe_gold_ymin;
    wire [39:0] probe_gold_ymax;
    wire [39:0] probe_gold_low_diff;
    wire [39:0] probe_gold_high_diff;
    wire [40:0] probe_gold_curve;
    wire        probe_gold_negative;
    wire [41:0] probe_gold_remainder;
    wire [5:0]  probe_gold_quotient;
    wire        probe_gold_flat;
    wire [2:0]  probe_gate_state;
    wire [4:0]  probe_gate_count;
    wire        probe_gate_start_q;
    wire        probe_gate_valid_q;
    wire [39:0] probe_gate_word_q;
    wire [39:0] probe_gate_ymin;
    wire [39:0] probe_gate_ymax;
    wire [39:0] probe_gate_low_diff;
    wire [39:0] probe_gate_high_diff;
    wire [40:0] probe_gate_curve;
    wire        probe_gate_negative;
    wire [41:0] probe_gate_remainder;
    wire [5:0]  probe_gate_quotient;
    wire        probe_gate_flat;

    wire check_control;
    wire check_data;
    wire check_word_q;
    wire check_high_diff;
    wire check_remainder;

    generate
        if (FACTS != 0) begin : g_facts
            equiv_est_facts u_facts (
                .gold_state      (probe_gold_state),
                .gold_count      (probe_gold_count),
                .gold_start_q    (probe_gold_start_q),
                .gold_valid_q    (probe_gold_valid_q),
                .gold_word_q     (probe_gold_word_q),
                .gold_ymin       (probe_gold_ymin),
                .gold_ymax       (probe_gold_ymax),
                .gold_low_diff   (probe_gold_low_diff),
                .gold_high_diff  (probe_gold_high_diff),
                .gold_curve      (probe_gold_curve),
                .gold_negative   (probe_gold_negative),
                .gold_remainder  (probe_gold_remainder),
                .gold_quotient   (probe_gold_quotient),
                .gold_flat       (probe_gold_flat),
                .gate_state      (probe_gate_state),
                .gate_count      (probe_gate_count),
                .gate_start_q    (probe_gate_start_q),
                .gate_valid_q    (probe_gate_valid_q),
                .gate_word_q     (probe_gate_word_q),
                .gate_ymin       (probe_gate_ymin),
                .gate_ymax       (probe_gate_ymax),
                .gate_low_diff   (probe_gate_low_diff),
                .gate_high_diff  (probe_gate_high_diff),
                .gate_curve      (probe_gate_curve),
                .gate_negative   (probe_gate_negative),
                .gate_remainder  (probe_gate_remainder),
                .gate_quotient   (probe_gate_quotient),
                .gate_flat       (probe_gate_flat),
                .check_control   (check_control),
                .check_data      (check_data),
                .check_word_q    (check_word_q),
                .check_high_diff (check_high_diff),
                .check_remainder (check_remainder)
            );

            assign trigger = ports_differ
                           | check_control | check_data | check_word_q
                           | check_high_diff | check_remainder;
        end else begin : g_ports
            assign trigger = ports_differ;
        end
    endgenerate

endmodule

module equiv_env_cordic_gates #(
    parameter TEST_MODE = 1'b0
) (
    input  wire        core_rst_request_n,
    input  wire        start,
    input  wire [39:0] sum_ii,
    input  wire [39:0] sum_qq,
    input  wire [39:0] sum_iq,
    input  wire [1:0]  code,
    input  wire [9:0]  target,
    input  wire [31:0] eig_floor,
    output wire        trigger,
    output wire        env_core_rst_n
);

    reg clk;

    always @($global_clock)
        clk <= !clk;

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    miter m (
        .in_clk         (clk),
        .in_rst_n       (env_core_rst_n | TEST_MODE),
        .in_test_enable (TEST_MODE),
        .in_start       (start),
        .in_sum_ii      (sum_ii),
        .in_sum_qq      (sum_qq),
        .in_sum_iq      (sum_iq),
        .in_code        (code),
        .in_target      (target),
        .in_eig_floor   (eig_floor),
        .trigger        (trigger)
    );

endmodule
