// ============================================================================
// top_seq.v
// Coefficient update sequencer and estimate status registers
// ============================================================================

`include "rxfe_defines.vh"

module top_seq (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            test_enable,
    input  wire [7:0]      window_end,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]      done_bank,
    /* verilator lint_on UNUSEDSIGNAL */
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
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]     flat_floor,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]      reg_addr,
    output reg  [31:0]     reg_rdata,
    input  wire            status_clear,
    input  wire [15:0]     status_clear_mask
);

    localparam FIR_TAPS = `RXFE_FIR_TAPS;

    // ========================================================================
    // Encodings
    // ========================================================================

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_MEASURE = 2'd1;
    localparam [1:0] STATE_BURST   = 2'd2;

    localparam [2:0] PACKET_SUMS   = 3'd0;
    localparam [2:0] PACKET_FIR_I  = 3'd1;
    localparam [2:0] PACKET_FIR_Q  = 3'd2;
    localparam [2:0] PACKET_WHITEN = 3'd3;
    localparam [2:0] PACKET_COMMIT = 3'd4;

    localparam [3:0] OP_READ   = 4'd1;
    localparam [3:0] OP_WRITE  = 4'd2;
    localparam [3:0] OP_COMMIT = 4'd3;

    localparam [3:0] FIR_COUNT = FIR_TAPS - 1;

    // Eight-way selects as mux trees
    function [39:0] select_word;
        input [8*40-1:0] words;
        input [2:0]      select;
        reg   [4*40-1:0] half;
        reg   [2*40-1:0] quarter;
        begin
            half        = select[2] ? words[319:160] : words[159:0];
            quarter     = select[1] ? half[159:80]   : half[79:0];
            select_word = select[0] ? quarter[79:40] : quarter[39:0];
        end
    endfunction

    function [21:0] select_estimate;
        input [8*22-1:0] words;
        input [2:0]      select;
        reg   [4*22-1:0] half;
        reg   [2*22-1:0] quarter;
        begin
            half            = select[2] ? words[175:88] : words[87:0];
            quarter         = select[1] ? half[87:44]   : half[43:0];
            select_estimate = select[0] ? quarter[43:22] : quarter[21:0];
        end
    endfunction

    function [15:0] select_count;
        input [8*16-1:0] words;
        input [2:0]      select;
        reg   [4*16-1:0] half;
        reg   [2*16-1:0] quarter;
        begin
            half         = select[2] ? words[127:64] : words[63:0];
            quarter      = select[1] ? half[63:32]   : half[31:0];
            select_count = select[0] ? quarter[31:16] : quarter[15:0];
        end
    endfunction

    // ========================================================================
    // Lane selection
    // ========================================================================

    reg [1:0] state;
    reg [7:0] pending;
    reg [2:0] lane;
    reg       auto_lane;
    reg [2:0] next_lane;
    integer   index;

    always @(*) begin
        next_lane = 3'd0;
        for (index = 7; index >= 0; index = index - 1) begin
            if (pending[index]) begin
                next_lane = index[2:0];
            end
        end
    end

    wire start_lane = (state == STATE_IDLE) && (pending != 8'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            lane <= 3'd0;
        end else if (start_lane) begin
            lane <= next_lane;
        end
    end

    // auto_lane follows the current lane's automatic value. It takes a
    // CONTROL write on the edge where top_mgmt loads it, from the same copy
    // of the word, so start_burst decides with the value that the host
    // decode sees in that cycle. After a lane change it is one edge late,
    // which results_ready never sees.
    wire [7:0] manual_written = status_clear_mask[15:8];

    wire auto_lane_next = control_written ? (status_clear_mask[0] & !manual_written[lane])
                                          : (auto_update & !lane_manual[lane]);

    always @(posedge clk) begin
        if (!rst_n) begin
            auto_lane <= 1'b0;
        end else begin
            auto_lane <= auto_lane_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 8'd0;
        end else begin
            pending <= (pending & ~({8{start_lane}} & (8'd1 << next_lane))) | window_end;
        end
    end

    // ========================================================================
    // Bank reads into the estimator
    // ========================================================================

    reg [7:0]  read_enable;
    reg [4:0]  read_address;
    reg [4:0]  reads_left;
    reg        read_returning;
    reg        start_pulse;
    reg        word_valid;
    reg [39:0] word;

    // Words 0 to 31 first, then k0-1, k0 and k0+1 (modulo 32)
    always @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 8'd0;
            reads_left  <= 5'd0;
        end else if (start_lane) begin
            read_enable <= 8'd1 << next_lane;
            reads_left  <= 5'd31;
        end else if (est_min_ready && (state == STATE_MEASURE)) begin
            read_enable <= 8'd1 << lane;
            reads_left  <= 5'd2;
        end else if (reads_left != 5'd0) begin
            reads_left  <= reads_left - 5'd1;
        end else begin
            read_enable <= 8'd0;
        end
    end

    always @(posedge clk) begin
        if (start_lane) begin
            read_address <= 5'd0;
        end else if (est_min_ready) begin
            read_address <= est_min_index - 5'd1;
        end else if (reads_left != 5'd0) begin
            read_address <= read_address + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            start_pulse    <= 1'b0;
            read_returning <= 1'b0;
            word_valid     <= 1'b0;
        end else begin
            start_pulse    <= start_lane;
            read_returning <= (read_enable != 8'd0);
            word_valid     <= read_returning;
        end
    end

    wire [39:0] lane_word = select_word(seq_rdata, lane);

    // word is read only through top_est's word_q, in the cycle after each
    // load, so it loads on every edge of its clock.
    wire word_clk;

    rxfe_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (read_returning),
        .test_enable (test_enable),
        .gclk        (word_clk)
    );

    always @(posedge word_clk) begin
        word <= lane_word;
    end

    assign seq_ren        = read_enable;
    assign seq_raddr      = read_address;
    assign est_start      = start_pulse;
    assign est_word_valid = word_valid;
    assign est_word       = word;

    // ========================================================================
    // Request packets
    // ========================================================================

    reg        request_valid;
    reg [31:0] request_data;
    reg        request_last;
    reg        request_hold;
    reg [2:0]  packet;
    reg [2:0]  word_index;

    wire request_fire = request_valid && seq_req_ready;
    wire response_end = seq_rsp_valid && seq_rsp_last;

    wire       rejected = est_reject || cordic_reject;
    wire       results_ready;
    wire       start_burst  = results_ready && auto_lane && !rejected;
    wire       next_packet  = (state == STATE_BURST) && response_end && (packet != PACKET_COMMIT);
    wire       start_packet = start_lane || start_burst || next_packet;
    wire [2:0] packet_kind  = start_lane ? PACKET_SUMS : (start_burst ? PACKET_FIR_I : packet + 3'd1);
    wire [2:0] header_lane  = start_lane ? next_lane : lane;

    reg [3:0]  header_op;
    reg [3:0]  header_count;
    reg [7:0]  header_address;

    always @(*) begin
        case (packet_kind)
            PACKET_SUMS: begin
                header_op      = OP_READ;
                header_count   = 4'd6;
                header_address = 8'h48;
            end
            PACKET_FIR_I: begin
                header_op      = OP_WRITE;
                header_count   = FIR_COUNT;
                header_address = 8'h00;
            end
            PACKET_FIR_Q: begin
                header_op      = OP_WRITE;
                header_count   = FIR_COUNT;
                header_address = 8'h08;
            end
            PACKET_WHITEN: begin
                header_op      = OP_WRITE;
                header_count   = 4'd3;
                header_address = 8'h10;
            end
            default: begin
                header_op      = OP_COMMIT;
                header_count   = 4'd0;
                header_address = 8'h00;
            end
        endcase
    end

    wire [31:0] header = {header_op, 1'b0, header_lane, header_count, 12'd0, header_address};

    // Data words, sign extended
    reg  [9:0]  tap;
    reg  [11:0] whiten;
    reg  [31:0] data_word;
    wire [2:0]  last_index = (packet == PACKET_WHITEN) ? 3'd3 : FIR_COUNT[2:0];

    always @(*) begin
        case (word_index)
            3'd0:    tap = (packet == PACKET_FIR_I) ? est_coef_i[9:0]   : est_coef_q[9:0];
            3'd1:    tap = (packet == PACKET_FIR_I) ? est_coef_i[19:10] : est_coef_q[19:10];
            3'd2:    tap = (packet == PACKET_FIR_I) ? est_coef_i[29:20] : est_coef_q[29:20];
            3'd3:    tap = (packet == PACKET_FIR_I) ? est_coef_i[39:30] : est_coef_q[39:30];
            3'd4:    tap = (packet == PACKET_FIR_I) ? est_coef_i[49:40] : est_coef_q[49:40];
            3'd5:    tap = (packet == PACKET_FIR_I) ? est_coef_i[59:50] : est_coef_q[59:50];
            default: tap = (packet == PACKET_FIR_I) ? est_coef_i[69:60] : est_coef_q[69:60];
        endcase
        case (word_index[1:0])
            2'd0:    whiten = cordic_w11;
            2'd1:    whiten = cordic_w12;
            2'd2:    whiten = cordic_w21;
            default: whiten = cordic_w22;
        endcase
        if (packet == PACKET_WHITEN) begin
            data_word = {{20{whiten[11]}}, whiten};
        end else begin
            data_word = {{22{tap[9]}}, tap};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_last  <= 1'b0;
            request_hold  <= 1'b0;
            packet        <= PACKET_SUMS;
            word_index    <= 3'd0;
        end else if (start_packet) begin
            request_valid <= 1'b1;
            request_last  <= (packet_kind == PACKET_SUMS) || (packet_kind == PACKET_COMMIT);
            request_hold  <= (packet_kind != PACKET_SUMS) && (packet_kind != PACKET_COMMIT);
            packet        <= packet_kind;
            word_index    <= 3'd0;
        end else if (request_fire) begin
            if (request_last) begin
                request_valid <= 1'b0;
            end else begin
                request_last <= (word_index == last_index);
                word_index   <= word_index + 3'd1;
            end
        end
    end

    // The enable covers every start_packet and word cycle without the
    // response decode of seq_rsp_last.
    wire request_clk;

    rxfe_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (start_lane | results_ready | ((state == STATE_BURST) & seq_rsp_valid)
                      | request_fire),
        .test_enable (test_enable),
        .gclk        (request_clk)
    );

    always @(posedge request_clk) begin
        if (start_packet) begin
            request_data <= header;
        end else if (request_fire && !request_last) begin
            request_data <= data_word;
        end
    end

    assign seq_req_valid = request_valid;
    assign seq_req_data  = request_data;
    assign seq_req_lane  = lane;
    assign seq_req_last  = request_last;
    assign seq_req_hold  = request_hold;

    // ========================================================================
    // Lane sums into the CORDIC
    // ========================================================================

    reg [3:0]  response_index;
    reg [39:0] sum_ii;
    reg [39:0] sum_qq;
    reg [39:0] sum_iq;
    reg [1:0]  sum_code;
    reg        cordic_pulse;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_index <= 4'd0;
        end else if (seq_rsp_valid) begin
            response_index <= seq_rsp_last ? 4'd0 : response_index + 4'd1;
        end
    end

    // Sum clock gates
    wire measuring = (state == STATE_MEASURE);
    wire sum_take  = seq_rsp_valid && measuring;
    wire sum_ii_clk;
    wire sum_qq_clk;
    wire sum_iq_clk;

    rxfe_clock_gate u_gate_sum_ii (
        .clk         (clk),
        .enable      (measuring & ((response_index == 4'd1) | (response_index == 4'd2))),
        .test_enable (test_enable),
        .gclk        (sum_ii_clk)
    );

    rxfe_clock_gate u_gate_sum_qq (
        .clk         (clk),
        .enable      (measuring & ((response_index == 4'd3) | (response_index == 4'd4))),
        .test_enable (test_enable),
        .gclk        (sum_qq_clk)
    );

    rxfe_clock_gate u_gate_sum_iq (
        .clk         (clk),
        .enable      (measuring & ((response_index == 4'd5) | (response_index == 4'd6)
                                   | (response_index == 4'd7))),
        .test_enable (test_enable),
        .gclk        (sum_iq_clk)
    );

    // Only bits 7:0 of each high word are taken, so the extension the lane
    // applies above them does not matter.
    always @(posedge sum_ii_clk) begin
        if (sum_take && response_index == 4'd1)
            sum_ii[31:0] <= seq_rsp_data;
        if (sum_take && response_index == 4'd2)
            sum_ii[39:32] <= seq_rsp_data[7:0];
    end

    always @(posedge sum_qq_clk) begin
        if (sum_take && response_index == 4'd3)
            sum_qq[31:0] <= seq_rsp_data;
        if (sum_take && response_index == 4'd4)
            sum_qq[39:32] <= seq_rsp_data[7:0];
    end

    always @(posedge sum_iq_clk) begin
        if (sum_take && response_index == 4'd5)
            sum_iq[31:0] <= seq_rsp_data;
        if (sum_take && response_index == 4'd6)
            sum_iq[39:32] <= seq_rsp_data[7:0];
        if (sum_take && response_index == 4'd7)
            sum_code <= seq_rsp_data[1:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cordic_pulse <= 1'b0;
        end else begin
            cordic_pulse <= response_end && (state == STATE_MEASURE);
        end
    end

    assign cordic_start  = cordic_pulse;
    assign cordic_sum_ii = sum_ii;
    assign cordic_sum_qq = sum_qq;
    assign cordic_sum_iq = sum_iq;
    assign cordic_code   = sum_code;

    // ========================================================================
    // Update state
    // ========================================================================

    reg est_finished;
    reg cordic_finished;

    always @(posedge clk) begin
        if (!rst_n) begin
            est_finished    <= 1'b0;
            cordic_finished <= 1'b0;
        end else if (start_lane) begin
            est_finished    <= 1'b0;
            cordic_finished <= 1'b0;
        end else begin
            est_finished    <= est_finished || est_done;
            cordic_finished <= cordic_finished || cordic_done;
        end
    end

    assign results_ready = (state == STATE_MEASURE) && est_finished && cordic_finished;

    wire commit_done = (state == STATE_BURST) && response_end && (packet == PACKET_COMMIT);
    wire lane_done   = (results_ready && !start_burst) || commit_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else if (start_lane) begin
            state <= STATE_MEASURE;
        end else if (start_burst) begin
            state <= STATE_BURST;
        end else if (lane_done) begin
            state <= STATE_IDLE;
        end
    end

    // ========================================================================
    // Update cycle count
    // ========================================================================

    reg        round_active;
    reg [15:0] round_cycles;
    reg [15:0] update_cycles;

    wire round_end = lane_done && (pending == 8'd0);

    // The enable stands for round_end without the response decode of
    // commit_done.
    wire update_cycles_clk;

    rxfe_clock_gate u_gate_update_cycles (
        .clk         (clk),
        .enable      (((results_ready | ((state == STATE_BURST) & (packet == PACKET_COMMIT)))
                       & (pending == 8'd0)) | ~rst_n),
        .test_enable (test_enable),
        .gclk        (update_cycles_clk)
    );

    always @(posedge update_cycles_clk) begin
        if (!rst_n) begin
            update_cycles <= 16'd0;
        end else if (round_end) begin
            update_cycles <= round_cycles;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            round_active <= 1'b0;
            round_cycles <= 16'd0;
        end else begin
            if ((!round_active || round_end) && (window_end != 8'd0)) begin
                round_active <= 1'b1;
                round_cycles <= 16'd1;
            end else if (round_end) begin
                round_active <= 1'b0;
            end else if (round_active && (round_cycles != 16'hffff)) begin
                round_cycles <= round_cycles + 16'd1;
            end
        end
    end

    // ========================================================================
    // Estimate records
    // ========================================================================

    // Reasons 1 to 3 come from top_est and take precedence over reason 4. A
    // rejected estimate records neither a skew nor a clamp.
    wire [2:0]  reason        = est_reject ? est_reason : (cordic_reject ? 3'd4 : 3'd0);
    wire        clamped       = !rejected && (est_clamp || cordic_clamp);
    wire [15:0] skew          = rejected ? 16'd0 : est_skew;
    wire [21:0] estimate_word = {reason, clamped, rejected, 1'b1, skew};

    // Each lane's slot of rejects and estimates has its own gated clock.
    reg [15:0]     status;
    /* verilator lint_off MULTIDRIVEN */
    reg [8*16-1:0] rejects;
    reg [8*22-1:0] estimates;
    /* verilator lint_on MULTIDRIVEN */
    integer        lane_index;

    wire [15:0] lane_rejects = select_count(rejects, lane);
    wire [15:0] next_rejects = (lane_rejects == 16'hffff) ? lane_rejects : lane_rejects + 16'd1;

    wire status_clk;

    rxfe_clock_gate u_gate_status (
        .clk         (clk),
        .enable      (status_clear | results_ready | ~rst_n),
        .test_enable (test_enable),
        .gclk        (status_clk)
    );

    always @(posedge status_clk) begin
        if (!rst_n) begin
            status <= 16'd0;
        end else begin
            status <= status & ~({16{status_clear}} & status_clear_mask);
            for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
                if (results_ready && (lane == lane_index[2:0])) begin
                    if (rejected) begin
                        status[lane_index] <= 1'b1;
                    end
                    if (clamped) begin
                        status[8+lane_index] <= 1'b1;
                    end
                end
            end
        end
    end

    // One record slot per lane
    wire [7:0] record_clk;
    wire [7:0] record_enable;

    rxfe_clock_gate u_gate_record [7:0] (
        .clk         (clk),
        .enable      (record_enable),
        .test_enable (test_enable),
        .gclk        (record_clk)
    );

    genvar record;

    generate
        for (record = 0; record < 8; record = record + 1) begin : g_record
            localparam [2:0] LANE = record;

            wire record_take = results_ready && (lane == LANE);

            assign record_enable[record] = record_take | ~rst_n;

            always @(posedge record_clk[record]) begin
                if (!rst_n) begin
                    estimates[22*record +: 22] <= 22'd0;
                    rejects[16*record +: 16]   <= 16'd0;
                end else if (record_take) begin
                    estimates[22*record +: 22] <= estimate_word;
                    if (rejected) begin
                        rejects[16*record +: 16] <= next_rejects;
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Register read port
    // ========================================================================

    wire [15:0] reject_entry   = select_count(rejects, reg_addr[2:0]);
    wire [21:0] estimate_entry = select_estimate(estimates, reg_addr[2:0]);

    always @(*) begin
        reg_rdata = 32'd0;
        case (reg_addr[7:3])
            5'h00: begin
                if (reg_addr[2:0] == 3'd4) begin
                    reg_rdata = {16'd0, status};
                end else if (reg_addr[2:0] == 3'd5) begin
                    reg_rdata = {16'd0, update_cycles};
                end
            end
            5'h01:   reg_rdata = {16'd0, reject_entry};
            5'h02:   reg_rdata = {10'd0, estimate_entry};
            default: reg_rdata = 32'd0;
        endcase
    end

endmodule
