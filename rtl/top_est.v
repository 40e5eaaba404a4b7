// ============================================================================
// top_est.v
// Lag-curve minimum search and skew interpolation
// ============================================================================

`include "rxfe_defines.vh"

module top_est (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,
    input  wire          start,
    input  wire          word_valid,
    input  wire [39:0]   word,
    input  wire [31:0]   flat_floor,
    output reg           min_ready,
    output reg  [4:0]    min_index,
    output reg           done,
    output reg           reject,
    output reg  [2:0]    reason,
    output reg           clamp,
    output reg  [15:0]   skew,
    output reg  [69:0]   coef_i,
    output reg  [69:0]   coef_q
);

    localparam               FIR_TAPS = `RXFE_FIR_TAPS;
    localparam signed [15:0] SMAX     = 32 * (FIR_TAPS - 1);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] SCAN   = 3'd1;
    localparam [2:0] NEAR   = 3'd2;
    localparam [2:0] CURVE  = 3'd3;
    localparam [2:0] DIVIDE = 3'd4;
    localparam [2:0] SKEW   = 3'd5;
    localparam [2:0] LOOKUP = 3'd6;

    reg  [2:0]  state;
    reg  [4:0]  count;
    reg         start_q;
    reg         valid_q;
    reg  [39:0] word_q;
    reg  [39:0] ymin;
    reg  [39:0] ymax;
    reg  [39:0] low_diff;
    reg  [39:0] high_diff;
    reg  [40:0] curve;
    reg  [41:0] remainder;
    reg  [5:0]  quotient;
    reg         negative;
    reg         flat;

    wire [69:0] table_coef;
    wire [69:0] mirror_coef;

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            valid_q <= 1'b0;
        end else begin
            start_q <= start;
            valid_q <= word_valid;
        end
    end

    // word_q is read only while valid_q is high, one edge after word_valid
    wire word_q_clk;

    rxfe_clock_gate u_gate_word_q (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (test_enable),
        .gclk        (word_q_clk)
    );

    always @(posedge word_q_clk) begin
        word_q <= word;
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    // A word that arrives together with start opens the new curve.
    wire        first_word = start_q || (count == 5'd0);
    wire [4:0]  position   = start_q ? 5'd0 : count;
    wire        scanning   = valid_q && (start_q || (state == SCAN));
    wire        near_take  = valid_q && !start_q && (state == NEAR);

    // Neighbours are kept relative to ymin. The middle word is y[k0] = ymin
    // and is dropped.
    wire [39:0] near_diff  = word_q - ymin;

    wire [40:0] low_minus_high = {1'b0, low_diff} - {1'b0, high_diff};
    wire [39:0] high_minus_low = high_diff - low_diff;

    // restoring divider, |d| * 32 / c in six steps
    wire [42:0] trial = {1'b0, remainder} - {2'b00, curve};
    wire        fits  = ~trial[42];

    // skew from k0 and the interpolated fraction
    wire [6:0]  fraction = negative ? -{1'b0, quotient} : {1'b0, quotient};
    wire [15:0] offset   = {{6{~min_index[4]}}, min_index[3:0], 6'd0};
    wire [15:0] raw_skew = offset + {{9{fraction[6]}}, fraction};
    wire        too_high = $signed(raw_skew) > SMAX;
    wire        too_low  = $signed(raw_skew) < -SMAX;

    wire        edge_hit = (min_index == 5'd0) || (min_index == 5'd31);
    wire        bent     = (curve == 41'd0);
    wire [2:0]  verdict  = flat ? 3'd1 : edge_hit ? 3'd2 : bent ? 3'd3 : 3'd0;

    // ------------------------------------------------------------------------
    // Datapath clock gates
    // ------------------------------------------------------------------------

    // Registers that must hold in test mode, where every gate is open, keep
    // their write conditions below. high_diff and remainder are read only in
    // the cycle after each load, so they load on every edge of their clocks.
    wire low_take  = near_take && (count == 5'd0);
    wire high_take = near_take && (count == 5'd2);

    wire ymin_clk;
    wire ymax_clk;
    wire low_diff_clk;
    wire high_diff_clk;
    wire curve_clk;
    wire remainder_clk;
    wire skew_clk;
    wire coef_clk;

    rxfe_clock_gate u_gate_ymin (
        .clk         (clk),
        .enable      (scanning),
        .test_enable (test_enable),
        .gclk        (ymin_clk)
    );

    rxfe_clock_gate u_gate_ymax (
        .clk         (clk),
        .enable      (scanning | (state == CURVE)),
        .test_enable (test_enable),
        .gclk        (ymax_clk)
    );

    rxfe_clock_gate u_gate_low_diff (
        .clk         (clk),
        .enable      (low_take),
        .test_enable (test_enable),
        .gclk        (low_diff_clk)
    );

    rxfe_clock_gate u_gate_high_diff (
        .clk         (clk),
        .enable      (high_take),
        .test_enable (test_enable),
        .gclk        (high_diff_clk)
    );

    rxfe_clock_gate u_gate_curve (
        .clk         (clk),
        .enable      (state == CURVE),
        .test_enable (test_enable),
        .gclk        (curve_clk)
    );

    rxfe_clock_gate u_gate_remainder (
        .clk         (clk),
        .enable      ((state == CURVE) | (state == DIVIDE)),
        .test_enable (test_enable),
        .gclk        (remainder_clk)
    );

    rxfe_clock_gate u_gate_skew (
        .clk         (clk),
        .enable      (state == SKEW),
        .test_enable (test_enable),
        .gclk        (skew_clk)
    );

    rxfe_clock_gate u_gate_coef (
        .clk         (clk),
        .enable      (state == LOOKUP),
        .test_enable (test_enable),
        .gclk        (coef_clk)
    );

    // ------------------------------------------------------------------------
    // Datapath registers
    // ------------------------------------------------------------------------

    always @(posedge ymin_clk) begin
        if (scanning && (first_word || word_q < ymin)) begin
            ymin      <= word_q;
            min_index <= position;
        end
    end

    always @(posedge ymax_clk) begin
        if (state == CURVE) begin
            ymax <= ymax - ymin;
        end else if (scanning && (first_word || word_q > ymax)) begin
            ymax <= word_q;
        end
    end

    always @(posedge low_diff_clk) begin
        if (low_take) begin
            low_diff <= near_diff;
        end
    end

    always @(posedge high_diff_clk) begin
        high_diff <= near_diff;
    end

    always @(posedge curve_clk) begin
        if (state == CURVE) begin
            curve    <= {1'b0, low_diff} + {1'b0, high_diff};
            negative <= low_minus_high[40];
        end
    end

    always @(posedge remainder_clk) begin
        if (state == CURVE) begin
            remainder <= low_minus_high[40] ? {2'b00, high_minus_low} : {2'b00, low_minus_high[39:0]};
        end else begin
            remainder <= fits ? trial[41:0] << 1 : remainder << 1;
        end

        if (state == DIVIDE) begin
            quotient <= {quotient[4:0], fits};
        end
        if (state == DIVIDE && count == 5'd0) begin
            flat <= ymax[39:8] < flat_floor;
        end
    end

    always @(posedge skew_clk) begin
        if (state == SKEW) begin
            if (verdict != 3'd0) begin
                skew <= 16'd0;
            end else if (too_high) begin
                skew <= SMAX;
            end else if (too_low) begin
                skew <= -SMAX;
            end else begin
                skew <= raw_skew;
            end
        end
    end

    always @(posedge coef_clk) begin
        if (state == LOOKUP) begin
            coef_q <= table_coef;
            coef_i <= mirror_coef;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient table
    // ------------------------------------------------------------------------

    // (s + 4) >>> 3 within the clamped range
    wire [5:0] table_index = skew[8:3] + {5'd0, skew[2]};

    top_coef_rom u_rom (
        .index (table_index),
        .coef  (table_coef)
    );

    // The I set is the Q set in reverse tap order. Entry -t of the table is
    // entry t reversed, and model/coef_table.py refuses to write a table
    // where that does not hold.
    genvar tap;
    generate
        for (tap = 0; tap < 7; tap = tap + 1) begin : g_mirror
            if (tap < FIR_TAPS) begin : g_used
                assign mirror_coef[10*tap +: 10] = table_coef[10*(FIR_TAPS-1-tap) +: 10];
            end else begin : g_unused
                assign mirror_coef[10*tap +: 10] = 10'd0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            count     <= 5'd0;
            min_ready <= 1'b0;
            done      <= 1'b0;
            reject    <= 1'b0;
            reason    <= 3'd0;
            clamp     <= 1'b0;
        end else begin
            min_ready <= 1'b0;
            done      <= 1'b0;

            if (start_q) begin
                state <= SCAN;
                count <= valid_q ? 5'd1 : 5'd0;
            end else begin
                case (state)
                    SCAN: begin
                        if (valid_q) begin
                            count <= count + 5'd1;
                            if (count == 5'd31) begin
                                state     <= NEAR;
                                min_ready <= 1'b1;
                            end
                        end
                    end

                    NEAR: begin
                        if (valid_q) begin
                            count <= count + 5'd1;
                            if (count == 5'd2) begin
                                state <= CURVE;
                            end
                        end
                    end

                    CURVE: begin
                        state <= DIVIDE;
                        count <= 5'd0;
                    end

                    DIVIDE: begin
                        count <= count + 5'd1;
                        if (count == 5'd5) begin
                            state <= SKEW;
                        end
                    end

                    SKEW: begin
                        state  <= LOOKUP;
                        reason <= verdict;
                        reject <= verdict != 3'd0;
                        clamp  <= (verdict == 3'd0) && (too_high || too_low);
                    end

                    LOOKUP: begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
