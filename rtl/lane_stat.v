// ============================================================================
// lane_stat.v
// Lag products, covariance sums and window control
// ============================================================================

module lane_stat (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_half,
    input  wire        half_rst_n,
    input  wire        half_phase,
    input  wire [7:0]  raw_i,
    input  wire [15:0] raw_q,
    input  wire        raw_valid,
    input  wire [9:0]  fir_i,
    input  wire [9:0]  fir_q,
    input  wire [1:0]  window_code,
    output reg  [28:0] stat_prod,
    output reg  [4:0]  stat_lag,
    output reg         stat_first,
    output reg         stat_bank,
    output reg         stat_toggle,
    output reg  [32:0] sum_ii,
    output reg  [32:0] sum_qq,
    output reg  [33:0] sum_iq,
    output reg  [1:0]  sum_code,
    output reg  [15:0] sum_number
);

    // ------------------------------------------------------------------------
    // Raw sample history (clk_core)
    // ------------------------------------------------------------------------

    wire signed [7:0] raw_i0 = raw_i;
    wire signed [7:0] raw_q0 = raw_q[7:0];
    wire signed [7:0] raw_q1 = raw_q[15:8];

    // q_history[j] is Q(2w-j) and i_history[j] is I(2w-2j) for the word w at
    // the buffer output. Both are cleared by the core reset only.
    reg signed [7:0] q_history [1:31];
    reg signed [7:0] i_history [1:8];
    integer          position;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (position = 1; position < 32; position = position + 1)
                q_history[position] <= 8'sd0;
            for (position = 1; position < 9; position = position + 1)
                i_history[position] <= 8'sd0;
        end else if (raw_valid) begin
            q_history[1] <= raw_q1;
            q_history[2] <= raw_q0;
            for (position = 3; position < 32; position = position + 1)
                q_history[position] <= q_history[position-2];
            i_history[1] <= raw_i0;
            for (position = 2; position < 9; position = position + 1)
                i_history[position] <= i_history[position-1];
        end
    end

    wire signed [7:0] q_window [0:31];

    assign q_window[0] = raw_q0;

    genvar lag;

    generate
        for (lag = 1; lag < 32; lag = lag + 1) begin : g_window
            assign q_window[lag] = q_history[lag];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Statistic word select
    // ------------------------------------------------------------------------

    reg       word_odd;
    reg [5:0] lag_count;

    wire stat_word = raw_valid & ~word_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_odd  <= 1'b0;
            lag_count <= 6'd0;
        end else if (raw_valid) begin
            word_odd <= ~word_odd;
            if (!word_odd)
                lag_count <= lag_count + 6'd1;
        end
    end

    // Lag k - 16 takes Q(2w-k). The window length is a multiple of 64
    // statistic samples, so this free-running count gives the same k as the
    // window counter further down.
    wire [4:0]        lag_select = lag_count[5:1];
    wire signed [7:0] lag_q      = q_window[lag_select];
    wire signed [7:0] lag_i      = i_history[8];

    wire [7:0] magnitude_i = lag_i[7] ? -lag_i : lag_i;
    wire [7:0] magnitude_q = lag_q[7] ? -lag_q : lag_q;

    // ------------------------------------------------------------------------
    // Align with the FIR output
    // ------------------------------------------------------------------------

    // Four stages, the FIR latency, so the raw pair meets the FIR output
    // word with the same number.
    reg [3:0] delay_tag;
    reg [7:0] delay_i [0:3];
    reg [7:0] delay_q [0:3];
    integer   stage;

    always @(posedge clk) begin
        if (!rst_n)
            delay_tag <= 4'd0;
        else
            delay_tag <= {delay_tag[2:0], stat_word};
    end

    always @(posedge clk) begin
        delay_i[0] <= magnitude_i;
        delay_q[0] <= magnitude_q;
        for (stage = 1; stage < 4; stage = stage + 1) begin
            delay_i[stage] <= delay_i[stage-1];
            delay_q[stage] <= delay_q[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Window counter and statistic sample
    // ------------------------------------------------------------------------

    reg [13:0] sample_count;
    reg [1:0]  active_code;

    reg        pending_full;
    reg [7:0]  pending_i;
    reg [7:0]  pending_q;
    reg [9:0]  pending_fir_i;
    reg [9:0]  pending_fir_q;
    reg [4:0]  pending_lag;
    reg        pending_first;
    reg        pending_last;
    reg [1:0]  pending_code;

    wire sample_ready = delay_tag[3];

    reg window_last;

    always @(*) begin
        case (active_code)
            2'd0:    window_last = (sample_count == 14'd16383);
            2'd1:    window_last = (sample_count[12:0] == 13'd8191);
            default: window_last = (sample_count[11:0] == 12'd4095);
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sample_count <= 14'd0;
            active_code  <= 2'd0;
        end else if (sample_ready) begin
            if (window_last) begin
                sample_count <= 14'd0;
                active_code  <= (window_code == 2'd3) ? 2'd2 : window_code;
            end else begin
                sample_count <= sample_count + 14'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (sample_ready) begin
            pending_i     <= delay_i[3];
            pending_q     <= delay_q[3];
            pending_fir_i <= fir_i;
            pending_fir_q <= fir_q;
            pending_lag   <= sample_count[5:1];
            pending_first <= (sample_count[13:6] == 8'd0) & ~sample_count[0];
            pending_last  <= window_last;
            pending_code  <= active_code;
        end
    end

    // ------------------------------------------------------------------------
    // Hand-off to clk_half
    // ------------------------------------------------------------------------

    // The capture registers load only on edges where clk_half falls. They
    // never change on a clk_half edge, which keeps the RTL simulation, where
    // the divided clock rises after the clk_core registers update, in step
    // with the hardware.
    reg               capture_toggle;
    reg        [7:0]  capture_i;
    reg        [7:0]  capture_q;
    reg signed [9:0]  capture_fir_i;
    reg signed [9:0]  capture_fir_q;
    reg        [4:0]  capture_lag;
    reg               capture_first;
    reg               capture_last;
    reg        [1:0]  capture_code;

    wire capture_load = pending_full & half_phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_full      <= 1'b0;
            capture_toggle <= 1'b0;
        end else begin
            pending_full <= sample_ready | (pending_full & ~half_phase);
            if (capture_load)
                capture_toggle <= ~capture_toggle;
        end
    end

    always @(posedge clk) begin
        if (capture_load) begin
            capture_i     <= pending_i;
            capture_q     <= pending_q;
            capture_fir_i <= pending_fir_i;
            capture_fir_q <= pending_fir_q;
            capture_lag   <= pending_lag;
            capture_first <= pending_first;
            capture_last  <= pending_last;
            capture_code  <= pending_code;
        end
    end

    // ------------------------------------------------------------------------
    // Products (clk_half)
    // ------------------------------------------------------------------------

    // The path from the capture registers has one clk_core period, so only
    // the 8x8 raw product is formed there. The 10x10 terms and the square
    // take the next stage, which has a full clk_half period.
    reg               toggle_seen;
    reg               fresh;
    reg        [14:0] fresh_magnitude;
    reg signed [9:0]  fresh_fir_i;
    reg signed [9:0]  fresh_fir_q;
    reg        [4:0]  fresh_lag;
    reg               fresh_first;
    reg               fresh_last;
    reg        [1:0]  fresh_code;

    wire new_capture = capture_toggle ^ toggle_seen;

    always @(posedge clk_half) begin
        if (!half_rst_n) begin
            toggle_seen <= 1'b0;
            fresh       <= 1'b0;
        end else begin
            toggle_seen <= capture_toggle;
            fresh       <= new_capture;
        end
    end

    always @(posedge clk_half) begin
        if (new_capture) begin
            fresh_magnitude <= capture_i * capture_q;
            fresh_fir_i     <= capture_fir_i;
            fresh_fir_q     <= capture_fir_q;
            fresh_lag       <= capture_lag;
            fresh_first     <= capture_first;
            fresh_last      <= capture_last;
            fresh_code      <= capture_code;
        end
    end

    // ------------------------------------------------------------------------
    // Lag product outputs and covariance terms (clk_half)
    // ------------------------------------------------------------------------

    reg        [15:0] window_number;
    reg               term_ready;
    reg               term_last;
    reg        [1:0]  term_code;
    reg        [18:0] term_ii;
    reg        [18:0] term_qq;
    reg signed [19:0] term_iq;

    always @(posedge clk_half) begin
        if (fresh) begin
            stat_prod <= fresh_magnitude * fresh_magnitude;
            stat_lag  <= fresh_lag;
            term_ii   <= fresh_fir_i * fresh_fir_i;
            term_qq   <= fresh_fir_q * fresh_fir_q;
            term_iq   <= fresh_fir_i * fresh_fir_q;
            term_last <= fresh_last;
            term_code <= fresh_code;
        end
    end

    always @(posedge clk_half) begin
        if (!half_rst_n) begin
            stat_first    <= 1'b0;
            stat_bank     <= 1'b0;
            stat_toggle   <= 1'b0;
            term_ready    <= 1'b0;
            window_number <= 16'd0;
        end else begin
            term_ready <= fresh;
            if (fresh) begin
                stat_first  <= fresh_first;
                stat_bank   <= window_number[0];
                stat_toggle <= ~stat_toggle;
                if (fresh_last)
                    window_number <= window_number + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window sums (clk_half)
    // ------------------------------------------------------------------------

    reg [32:0] total_ii;
    reg [32:0] total_qq;
    reg [33:0] total_iq;

    wire [32:0] next_ii = total_ii + {14'd0, term_ii};
    wire [32:0] next_qq = total_qq + {14'd0, term_qq};
    wire [33:0] next_iq = total_iq + {{14{term_iq[19]}}, term_iq};

    // The window number has already moved on when the last terms arrive.
    always @(posedge clk_half) begin
        if (!half_rst_n) begin
            total_ii   <= 33'd0;
            total_qq   <= 33'd0;
            total_iq   <= 34'd0;
            sum_ii     <= 33'd0;
            sum_qq     <= 33'd0;
            sum_iq     <= 34'd0;
            sum_code   <= 2'd0;
            sum_number <= 16'd0;
        end else if (term_ready) begin
            if (term_last) begin
                sum_ii     <= next_ii;
                sum_qq     <= next_qq;
                sum_iq     <= next_iq;
                sum_code   <= term_code;
                sum_number <= window_number - 16'd1;
                total_ii   <= 33'd0;
                total_qq   <= 33'd0;
                total_iq   <= 34'd0;
            end else begin
                total_ii <= next_ii;
                total_qq <= next_qq;
                total_iq <= next_iq;
            end
        end
    end

endmodule
