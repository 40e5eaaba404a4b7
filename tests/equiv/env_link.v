// ============================================================================
// env_link.v
// Lane links of top_seq and top_mgmt
// ============================================================================

// Each lane is the link model, free within it, and top_cordic's done comes
// only while a run is under way. The contract and cordic runs prove both.
module equiv_env_link #(
    parameter CHECK = 0,
    parameter FACTS = 1
) (
    input  wire            core_rst_request_n,
    input  wire [31:0]     mgmt_in_data,
    input  wire            mgmt_in_valid,
    input  wire            mgmt_out_ready,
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
    input  wire [7:0]      ready,
    input  wire [7:0]      answer,
    input  wire [8*32-1:0] answer_data,
    output wire            trigger,
    output wire            env_core_rst_n
);

    // One step is half a clk_core period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    // The run checks safety alone, so a release after 2 cycles or more
    // covers the 16 of the interface specification. top_io releases the top
    // and the lanes on the same clk_core edge.
    equiv_reset_hold #(.CYCLES(2)) u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    wire rst_n = env_core_rst_n;

    // ------------------------------------------------------------------------
    // Top
    // ------------------------------------------------------------------------

    wire [8*32-1:0] cfg_data;
    wire [7:0]      cfg_valid;
    wire [7:0]      cfg_ready;
    wire [8*32-1:0] rsp_data;
    wire [7:0]      rsp_valid;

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
    wire        cordic_start;
    wire        cordic_running;

    top_seq u_seq (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .window_end        (window_end),
        .done_bank         (done_bank),
        .seq_ren           (),
        .seq_raddr         (),
        .seq_rdata         (seq_rdata),
        .est_start         (),
        .est_word_valid    (),
        .est_word          (),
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
        .cordic_sum_ii     (),
        .cordic_sum_qq     (),
        .cordic_sum_iq     (),
        .cordic_code       (),
        .cordic_done       (cordic_done & cordic_running),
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

    // top_cordic runs
    equiv_cordic_run u_cordic_run (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (cordic_start),
        .done    (cordic_done & cordic_running),
        .running (cordic_running)
    );

    top_mgmt u_mgmt (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .mgmt_in_data      (mgmt_in_data),
        .mgmt_in_valid     (mgmt_in_valid),
        .mgmt_in_ready     (),
        .mgmt_out_data     (),
        .mgmt_out_valid    (),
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

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [7:0]  header;
    wire [7:0]  idle;
    wire [7:0]  released;
    wire [15:0] phase;
    wire [39:0] owed;
    wire [39:0] words;
    wire [7:0] check_header_op;
    wire [7:0] check_header_idle;

    genvar link;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            wire [31:0] word = cfg_data[32*link +: 32];

            // Lane drawn from the model
            assign cfg_ready[link]         = ready[link] & idle[link];
            assign rsp_valid[link]         = answer[link] & !idle[link];
            assign rsp_data[32*link +: 32] = answer_data[32*link +: 32];

            equiv_lane_model u_model (
                .clk       (clk),
                .rst_n     (rst_n),
                .cfg_valid (cfg_valid[link]),
                .cfg_ready (cfg_ready[link]),
                .cfg_data  (word),
                .rsp_valid (rsp_valid[link]),
                .rsp_data  (rsp_data[32*link +: 32]),
                .header    (header[link]),
                .idle      (idle[link]),
                .released  (released[link]),
                .phase     (phase[2*link +: 2]),
                .owed      (owed[5*link +: 5]),
                .words     (words[5*link +: 5])
            );

            // Header checks
            assign check_header_op[link]   = cfg_valid[link] & header[link]
                                           & ((word[31:28] == 4'd0) | (word[31:28] > 4'd3));
            assign check_header_idle[link] = cfg_valid[link] & header[link]
                                           & !(idle[link] & released[link]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // The probes stay undriven here and are tied to the registers of u_mgmt
    // and u_seq after flatten.
    wire [2:0]   probe_host_state;
    wire [31:0]  probe_host_header;
    wire         probe_host_header_sent;
    wire [4:0]   probe_host_words;
    wire         probe_host_forward;
    wire         probe_host_rsp_done;
    wire         probe_host_rsp_header;
    wire [4:0]   probe_host_rsp_remaining;
    wire         probe_seq_busy;
    wire [2:0]   probe_seq_lane;
    wire         probe_seq_sending;
    wire [1:0]   probe_seq_count;
    wire         probe_seq_read_slot;
    wire [73:0]  probe_seq_queue;
    wire         probe_seq_rsp_done;
    wire         probe_seq_rsp_header;
    wire [4:0]   probe_seq_rsp_remaining;
    wire [7:0]   probe_rsp_valid_q;
    wire [255:0] probe_rsp_data_q;
    wire         probe_request_valid;
    wire [31:0]  probe_request_data;
    wire         probe_request_last;
    wire [2:0]   probe_word_index;
    wire [2:0]   probe_packet;
    wire [1:0]   probe_seq_state;
    wire [2:0]   probe_request_lane;
    wire         probe_cordic_pulse;
    wire         probe_cordic_finished;

    wire [7:0] check_unowned;
    wire [7:0] check_host;
    wire [7:0] check_seq;
    wire [7:0] check_answer;
    wire       check_order;

    equiv_link_facts u_facts (
        .host_state         (probe_host_state),
        .host_header        (probe_host_header),
        .host_header_sent   (probe_host_header_sent),
        .host_words         (probe_host_words),
        .host_forward       (probe_host_forward),
        .host_rsp_done      (probe_host_rsp_done),
        .host_rsp_header    (probe_host_rsp_header),
        .host_rsp_remaining (probe_host_rsp_remaining),
        .seq_busy           (probe_seq_busy),
        .seq_lane           (probe_seq_lane),
        .seq_sending        (probe_seq_sending),
        .seq_count          (probe_seq_count),
        .seq_read_slot      (probe_seq_read_slot),
        .seq_queue          (probe_seq_queue),
        .seq_rsp_done       (probe_seq_rsp_done),
        .seq_rsp_header     (probe_seq_rsp_header),
        .seq_rsp_remaining  (probe_seq_rsp_remaining),
        .rsp_valid_q        (probe_rsp_valid_q),
        .rsp_data_q         (probe_rsp_data_q),
        .request_valid      (probe_request_valid),
        .request_data       (probe_request_data),
        .request_last       (probe_request_last),
        .word_index         (probe_word_index),
        .packet             (probe_packet),
        .seq_state          (probe_seq_state),
        .request_lane       (probe_request_lane),
        .cordic_pulse       (probe_cordic_pulse),
        .cordic_finished    (probe_cordic_finished),
        .cordic_running     (cordic_running),
        .cfg_valid          (cfg_valid),
        .cfg_data           (cfg_data),
        .phase              (phase),
        .owed               (owed),
        .words              (words),
        .released           (released),
        .check_unowned      (check_unowned),
        .check_host         (check_host),
        .check_seq          (check_seq),
        .check_answer       (check_answer),
        .check_order        (check_order)
    );

    wire facts_broken = |{check_unowned, check_host, check_seq, check_answer, check_order};

    // CHECK 0 asks for op 1 to 3 in every header, CHECK 1 for an idle lane a
    // cycle out of reset under every header. The invariants let the proof
    // close, and the planted runs leave them out (FACTS 0).
    assign trigger = ((CHECK == 0) ? |check_header_op : |check_header_idle)
                   | ((FACTS != 0) & facts_broken);

endmodule
