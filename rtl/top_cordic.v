// ============================================================================
// top_cordic.v
// Serial CORDIC whitening-matrix estimator
// ============================================================================

module top_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        start,
    input  wire [39:0] sum_ii,
    input  wire [39:0] sum_qq,
    input  wire [39:0] sum_iq,
    input  wire [1:0]  code,
    input  wire [9:0]  target,
    input  wire [31:0] eig_floor,
    output reg         done,
    output reg         reject,
    output reg         clamp,
    output reg  [11:0] w11,
    output reg  [11:0] w12,
    output reg  [11:0] w21,
    output reg  [11:0] w22
);

    localparam [4:0] IDLE        = 5'd0;
    localparam [4:0] SUMS        = 5'd1;
    localparam [4:0] TURN        = 5'd2;
    localparam [4:0] VECTOR      = 5'd3;
    localparam [4:0] SCALE_LOAD  = 5'd4;
    localparam [4:0] SCALE       = 5'd5;
    localparam [4:0] SPLIT_LOAD  = 5'd6;
    localparam [4:0] SPLIT       = 5'd7;
    localparam [4:0] CHECK       = 5'd8;
    localparam [4:0] ROOT        = 5'd9;
    localparam [4:0] DIVIDE      = 5'd10;
    localparam [4:0] HALF        = 5'd11;
    localparam [4:0] ROTATE      = 5'd12;
    localparam [4:0] SINE_LOAD   = 5'd13;
    localparam [4:0] SINE        = 5'd14;
    localparam [4:0] COSINE_LOAD = 5'd15;
    localparam [4:0] COSINE      = 5'd16;
    localparam [4:0] FINAL_LOAD  = 5'd17;
    localparam [4:0] FINAL       = 5'd18;
    localparam [4:0] OUTPUT      = 5'd19;

    localparam [23:0] INV_GAIN   = 24'd10188014;
    localparam [43:0] UNIT       = 44'd19898;
    localparam [21:0] QUARTER    = 22'd2097152;
    localparam [43:0] ROUND_B    = 44'd16777216;

    reg  [4:0]         state;
    reg  [5:0]         count;
    reg                second;
    reg                rooting;

    reg  signed [43:0] x;
    reg  signed [43:0] y;
    reg  signed [23:0] z;
    reg  [43:0]        x_addend;
    reg                x_carry;
    reg  [43:0]        y_addend;
    reg                y_carry;
    reg  [23:0]        z_addend;
    reg                z_carry;
    reg  [23:0]        multiplier;
    reg  [41:0]        operand;
    reg  [21:0]        partial;
    reg  [32:0]        result;
    reg  [20:0]        divisor;
    reg  [32:0]        half_sum;
    reg  [9:0]         target_held;

    // ------------------------------------------------------------------------
    // Shared adders
    // ------------------------------------------------------------------------

    // Addends and carries are registered one cycle ahead, so each adder
    // sees only flops at its inputs.
    wire signed [43:0] x_sum = x + x_addend + {43'd0, x_carry};
    wire signed [43:0] y_sum = y + y_addend + {43'd0, y_carry};
    wire signed [23:0] z_sum = z + z_addend + {23'd0, z_carry};

    // ------------------------------------------------------------------------
    // CORDIC terms
    // ------------------------------------------------------------------------

    // One iteration takes two cycles: even counts register the shifted
    // terms, odd counts add them.
    wire        term_phase = ~count[0];
    wire [4:0]  shift      = count[5:1];

    reg  [20:0] angle;

    always @(*) begin
        case (shift)
            5'd0:    angle = 21'd1048576;
            5'd1:    angle = 21'd619011;
            5'd2:    angle = 21'd327068;
            5'd3:    angle = 21'd166025;
            5'd4:    angle = 21'd83335;
            5'd5:    angle = 21'd41708;
            5'd6:    angle = 21'd20859;
            5'd7:    angle = 21'd10430;
            5'd8:    angle = 21'd5215;
            5'd9:    angle = 21'd2608;
            5'd10:   angle = 21'd1304;
            5'd11:   angle = 21'd652;
            5'd12:   angle = 21'd326;
            5'd13:   angle = 21'd163;
            5'd14:   angle = 21'd81;
            5'd15:   angle = 21'd41;
            5'd16:   angle = 21'd20;
            5'd17:   angle = 21'd10;
            5'd18:   angle = 21'd5;
            5'd19:   angle = 21'd3;
            default: angle = 21'd0;
        endcase
    end

    // clockwise: x += y >>> i, y -= x >>> i, z += A[i]
    wire clockwise = (state == VECTOR || state == TURN) ? ~y[43] :
                     (state == ROTATE)                  ? z[23]  : 1'b0;

    wire signed [43:0] x_shifted = x >>> shift;
    wire signed [43:0] y_shifted = y >>> shift;

    wire [23:0] z_delta  = (state == TURN) ? {2'b00, QUARTER} : {3'b000, angle};

    // phi beyond a quarter turn starts the rotation from a turned unit vector
    wire        phi_high = z > $signed({2'b00, QUARTER});
    wire        phi_low  = z < -$signed({2'b00, QUARTER});

    // ------------------------------------------------------------------------
    // Shift-add multiplier
    // ------------------------------------------------------------------------

    // x accumulates (x + bit * M) >>> 1 for each multiplier bit, LSB first.
    // The cos and sin products use M = 4 * hd, so 17 steps leave
    // (cos * hd) >>> 15. Bit 16 of cos and sin is the sign and subtracts.
    wire               scaling      = (state == SCALE);
    wire [43:0]        multiplicand = scaling ? y : {{9{result[32]}}, result, 2'b00};
    wire               sign_bit     = !scaling && (count == 6'd16);
    wire [43:0]        product_term = {44{multiplier[0]}} & (multiplicand ^ {44{sign_bit}});

    // ------------------------------------------------------------------------
    // Square root and divider
    // ------------------------------------------------------------------------

    wire [22:0] shifted_in   = rooting ? {partial[20:0], operand[41:40]} : {partial, operand[41]};
    wire [22:0] trial        = rooting ? {result[20:0], 2'b01} : {2'b00, divisor};
    wire        fits         = shifted_in >= trial;
    wire [21:0] leftover     = shifted_in[21:0] - trial[21:0];
    wire [32:0] result_next  = {result[31:0], fits};

    // n = 14 - code, an odd n doubles l and m = 7 unless code is 2 or 3
    wire        odd_n        = (code == 2'd1);
    wire [41:0] radicand_1   = odd_n ? {y[41:1], 1'b0} : y[42:1];
    wire [41:0] radicand_2   = odd_n ? {x[41:1], 1'b0} : x[42:1];
    // TARGET as taken at start, so that t1 and t2 share one value
    wire [41:0] numerator    = code[1] ? {1'b0, target_held, 31'd0} : {target_held, 32'd0};

    // rule 4 on x = S - r
    wire        eig_small    = x[43] || (x[42:1] == 42'd0) || (x[42:9] < {2'b00, eig_floor});

    // ------------------------------------------------------------------------
    // Output rounding and limit
    // ------------------------------------------------------------------------

    wire        over_11      = y[43:19] != {25{y[43]}};
    wire        over_22      = x[43:19] != {25{x[43]}};
    wire        over_12      = operand[41:19] != {23{operand[41]}};
    wire [11:0] limit_11     = over_11 ? {y[43], {11{~y[43]}}} : y[19:8];
    wire [11:0] limit_22     = over_22 ? {x[43], {11{~x[43]}}} : x[19:8];
    wire [11:0] limit_12     = over_12 ? {operand[41], {11{~operand[41]}}} : operand[19:8];

    // ------------------------------------------------------------------------
    // Datapath clock gates
    // ------------------------------------------------------------------------

    // The gates follow the state alone, so every register keeps its write
    // conditions below and holds in test mode.
    wire adder_clk;
    wire divider_clk;
    wire weight_clk;

    rxfe_clock_gate u_gate_adder (
        .clk         (clk),
        .enable      (start | ((state >= SUMS) & (state <= SPLIT))
                      | ((state >= HALF) & (state <= FINAL))),
        .test_enable (test_enable),
        .gclk        (adder_clk)
    );

    rxfe_clock_gate u_gate_divider (
        .clk         (clk),
        .enable      ((state == SUMS) | (state == CHECK) | (state == ROOT) | (state == DIVIDE)
                      | (state == HALF) | (state == COSINE_LOAD)),
        .test_enable (test_enable),
        .gclk        (divider_clk)
    );

    rxfe_clock_gate u_gate_weights (
        .clk         (clk),
        .enable      (state == OUTPUT),
        .test_enable (test_enable),
        .gclk        (weight_clk)
    );

    // ------------------------------------------------------------------------
    // Shared adders and multiplier
    // ------------------------------------------------------------------------

    always @(posedge adder_clk) begin
        if (start) begin
            x           <= {{4{sum_ii[39]}}, sum_ii};
            y           <= {{4{sum_qq[39]}}, sum_qq};
            z           <= 24'sd0;
            target_held <= target;
        end else begin
            case (state)
                // steps through the shared adders
                SUMS, SPLIT, FINAL, VECTOR, ROTATE, TURN: begin
                    if (term_phase) begin
                        x_addend <= y_shifted ^ {44{~clockwise}};
                        x_carry  <= ~clockwise;
                        y_addend <= x_shifted ^ {44{clockwise}};
                        y_carry  <= clockwise;
                        z_addend <= z_delta ^ {24{~clockwise}};
                        z_carry  <= ~clockwise;
                        if (state == SUMS || state == SPLIT || state == FINAL) begin
                            z_addend <= 24'd0;
                            z_carry  <= 1'b0;
                        end
                        if (state == FINAL && count[1]) begin
                            x_addend <= 44'd128;
                            x_carry  <= 1'b0;
                            y_addend <= 44'd128;
                            y_carry  <= 1'b0;
                        end
                        // a negative P is first turned by 90 degrees
                        if (state == TURN) begin
                            if (x[43]) begin
                                x <= 44'sd0;
                                y <= 44'sd0;
                            end else begin
                                x_addend <= 44'd0;
                                x_carry  <= 1'b0;
                                y_addend <= 44'd0;
                                y_carry  <= 1'b0;
                                z_addend <= 24'd0;
                                z_carry  <= 1'b0;
                            end
                        end
                    end else begin
                        x <= x_sum;
                        y <= y_sum;
                        z <= z_sum;
                        // P = SII - SQQ, S = SII + SQQ, R = 2 * SIQ
                        if (state == SUMS) begin
                            y <= {{3{sum_iq[39]}}, sum_iq, 1'b0};
                        end
                    end
                end

                SCALE_LOAD: begin
                    x          <= 44'sd0;
                    y          <= x;
                    multiplier <= INV_GAIN;
                end

                SCALE, SINE, COSINE: begin
                    x_addend   <= product_term;
                    x_carry    <= multiplier[0] & sign_bit;
                    multiplier <= multiplier >> 1;
                    if (count != 6'd0) begin
                        x <= x_sum >>> 1;
                    end
                end

                // x holds r = (X * 10188014) >> 24, then x = S - r, y = S + r
                SPLIT_LOAD: begin
                    x <= {{2{operand[41]}}, operand};
                    y <= x;
                end

                // hs = (t1 + t2) >> 1 and hd = (t1 - t2) >>> 1 through the
                // shared adders, then the rotation start
                HALF: begin
                    case (count[1:0])
                        2'd0: begin
                            x        <= {11'd0, half_sum};
                            y        <= {11'd0, result};
                            z_addend <= 24'd0;
                            z_carry  <= 1'b0;
                            if (phi_high) begin
                                z_addend <= ~{2'b00, QUARTER};
                                z_carry  <= 1'b1;
                            end else if (phi_low) begin
                                z_addend <= {2'b00, QUARTER};
                            end
                        end

                        2'd1: begin
                            x_addend <= ~y;
                            x_carry  <= 1'b1;
                            y_addend <= x;
                            y_carry  <= 1'b0;
                            z        <= z_sum;
                        end

                        2'd2: begin
                            x <= x_sum;
                            y <= y_sum;
                        end

                        // the pre-turn addend still tells which start applies
                        default: begin
                            if (z_addend[23]) begin
                                x <= 44'sd0;
                                y <= UNIT;
                            end else if (z_addend[21]) begin
                                x <= 44'sd0;
                                y <= -UNIT;
                            end else begin
                                x <= UNIT;
                                y <= 44'sd0;
                            end
                        end
                    endcase
                end

                // The accumulator starts at 128 * 2^17 and ends at b + 128.
                SINE_LOAD: begin
                    multiplier <= y[23:0];
                    z          <= x[23:0];
                    x          <= ROUND_B;
                end

                COSINE_LOAD: begin
                    multiplier <= z;
                    x          <= 44'sd0;
                end

                // A step at shift 0 and an add of 128 give x = hs - a + 128
                // and y = hs + a + 128.
                FINAL_LOAD: begin
                    x <= {11'd0, half_sum};
                    y <= x;
                end

                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Square root and divider registers
    // ------------------------------------------------------------------------

    always @(posedge divider_clk) begin
        if (!start) begin
            case (state)
                SUMS: begin
                    if (!term_phase) begin
                        operand <= y_sum[41:0];
                    end
                end

                CHECK: begin
                    operand <= radicand_1;
                    partial <= 22'd0;
                    result  <= 33'd0;
                end

                ROOT: begin
                    partial <= fits ? leftover : shifted_in[21:0];
                    result  <= result_next;
                    operand <= operand << 2;
                    if (count == 6'd20) begin
                        divisor <= result_next[20:0];
                        operand <= numerator;
                        partial <= 22'd0;
                        result  <= 33'd0;
                    end
                end

                DIVIDE: begin
                    partial <= fits ? leftover : shifted_in[21:0];
                    result  <= result_next;
                    operand <= operand << 1;
                    if (count == 6'd32 && !second) begin
                        half_sum <= result_next;
                        operand  <= radicand_2;
                        partial  <= 22'd0;
                        result   <= 33'd0;
                    end
                end

                HALF: begin
                    if (count[1:0] == 2'd3) begin
                        result   <= x[33:1];
                        half_sum <= y[33:1];
                    end
                end

                COSINE_LOAD: begin
                    operand <= x[41:0];
                end

                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Output weights
    // ------------------------------------------------------------------------

    always @(posedge weight_clk) begin
        if (!start && state == OUTPUT) begin
            w11 <= limit_11;
            w22 <= limit_22;
            w12 <= limit_12;
            w21 <= limit_12;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    reg  [5:0] last_count;

    always @(*) begin
        case (state)
            VECTOR:  last_count = 6'd39;
            ROTATE:  last_count = 6'd31;
            SCALE:   last_count = 6'd24;
            SINE:    last_count = 6'd17;
            COSINE:  last_count = 6'd17;
            ROOT:    last_count = 6'd20;
            DIVIDE:  last_count = 6'd32;
            HALF:    last_count = 6'd3;
            SUMS:    last_count = 6'd1;
            TURN:    last_count = 6'd1;
            SPLIT:   last_count = 6'd1;
            FINAL:   last_count = 6'd3;
            default: last_count = 6'd0;
        endcase
    end

    wire state_end = (count == last_count);

    always @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            count   <= 6'd0;
            second  <= 1'b0;
            rooting <= 1'b0;
            done    <= 1'b0;
            reject  <= 1'b0;
            clamp   <= 1'b0;
        end else begin
            done  <= 1'b0;
            count <= state_end ? 6'd0 : count + 6'd1;

            if (start) begin
                state <= SUMS;
                count <= 6'd0;
            end else if (state_end) begin
                case (state)
                    SUMS:        state <= TURN;
                    TURN:        state <= VECTOR;
                    VECTOR:      state <= SCALE_LOAD;
                    SCALE_LOAD:  state <= SCALE;
                    SCALE:       state <= SPLIT_LOAD;
                    SPLIT_LOAD:  state <= SPLIT;
                    SPLIT:       state <= CHECK;
                    HALF:        state <= ROTATE;
                    ROTATE:      state <= SINE_LOAD;
                    SINE_LOAD:   state <= SINE;
                    SINE:        state <= COSINE_LOAD;
                    COSINE_LOAD: state <= COSINE;
                    COSINE:      state <= FINAL_LOAD;
                    FINAL_LOAD:  state <= FINAL;
                    FINAL:       state <= OUTPUT;

                    CHECK: begin
                        second <= 1'b0;
                        if (eig_small) begin
                            state  <= IDLE;
                            done   <= 1'b1;
                            reject <= 1'b1;
                            clamp  <= 1'b0;
                        end else begin
                            state   <= ROOT;
                            rooting <= 1'b1;
                        end
                    end

                    ROOT: begin
                        state   <= DIVIDE;
                        rooting <= 1'b0;
                    end

                    DIVIDE: begin
                        second  <= 1'b1;
                        state   <= second ? HALF : ROOT;
                        rooting <= !second;
                    end

                    OUTPUT: begin
                        state  <= IDLE;
                        done   <= 1'b1;
                        reject <= 1'b0;
                        clamp  <= over_11 || over_22 || over_12;
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
