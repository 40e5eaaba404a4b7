// ============================================================================
// lane_fir.v
// Polyphase fractional-delay FIR, two samples per cycle
// ============================================================================

`include "rxfe_defines.vh"

module lane_fir #(
    parameter FIR_TAPS = `RXFE_FIR_TAPS
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     valid_rst_n,
    input  wire [31:0]              eb_data,
    input  wire                     eb_valid,
    input  wire [FIR_TAPS*10-1:0]   coef_i,
    input  wire [FIR_TAPS*10-1:0]   coef_q,
    output wire [39:0]              fir_data,
    output reg                      fir_valid
);

    // Widths hold for up to 7 taps.
    localparam HIGH_WIDTH = 16;
    localparam LOW_WIDTH  = 17;
    localparam SUM_WIDTH  = 20;

    localparam [SUM_WIDTH-1:0] ROUND = 32;

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    // valid_rst_n includes the ADC reset, so words in flight when it asserts
    // are dropped while the history keeps them.
    reg valid_product;
    reg valid_partial;
    reg valid_sum;

    always @(posedge clk) begin
        if (!valid_rst_n) begin
            valid_product <= 1'b0;
            valid_partial <= 1'b0;
            valid_sum     <= 1'b0;
            fir_valid     <= 1'b0;
        end else begin
            valid_product <= eb_valid;
            valid_partial <= valid_product;
            valid_sum     <= valid_partial;
            fir_valid     <= valid_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Tributaries (0 = I, 1 = Q)
    // ------------------------------------------------------------------------

    wire [19:0] sample0_out;
    wire [19:0] sample1_out;

    genvar trib;
    genvar tap;

    generate
        for (trib = 0; trib < 2; trib = trib + 1) begin : g_trib

            wire signed [7:0]       sample0 = eb_data[8*trib+7:8*trib];
            wire signed [7:0]       sample1 = eb_data[8*trib+23:8*trib+16];
            wire [FIR_TAPS*10-1:0]  coef    = (trib == 0) ? coef_i : coef_q;

            // History and sample window
            // window[j] is x(2m+1-j) for the word m at the buffer output.
            reg  signed [7:0] history [1:FIR_TAPS-1];
            wire signed [7:0] window  [0:FIR_TAPS];
            wire signed [3:0] upper   [0:FIR_TAPS];
            wire signed [4:0] lower   [0:FIR_TAPS];
            wire signed [9:0] weight  [0:FIR_TAPS-1];

            assign window[0] = sample1;
            assign window[1] = sample0;

            for (tap = 2; tap <= FIR_TAPS; tap = tap + 1) begin : g_window
                assign window[tap] = history[tap-1];
            end

            for (tap = 0; tap <= FIR_TAPS; tap = tap + 1) begin : g_halves
                assign upper[tap] = window[tap][7:4];
                assign lower[tap] = {1'b0, window[tap][3:0]};
            end

            for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin : g_weight
                assign weight[tap] = coef[10*tap+9:10*tap];
            end

            integer position;

            always @(posedge clk) begin
                if (!rst_n) begin
                    for (position = 1; position < FIR_TAPS; position = position + 1)
                        history[position] <= 8'sd0;
                end else if (eb_valid) begin
                    history[1] <= sample1;
                    history[2] <= sample0;
                    for (position = 3; position < FIR_TAPS; position = position + 1)
                        history[position] <= history[position-2];
                end
            end

            // Multiply
            // Each sample is taken as a signed upper nibble and an unsigned
            // lower nibble, so the stage holds two 10x4 products instead of
            // one 10x8 product. The adder tree weights the upper part by 16.
            reg signed [HIGH_WIDTH-1:0] high0 [0:FIR_TAPS-1];
            reg signed [HIGH_WIDTH-1:0] high1 [0:FIR_TAPS-1];
            reg signed [LOW_WIDTH-1:0]  low0  [0:FIR_TAPS-1];
            reg signed [LOW_WIDTH-1:0]  low1  [0:FIR_TAPS-1];
            integer                     term;

            always @(posedge clk) begin
                for (term = 0; term < FIR_TAPS; term = term + 1) begin
                    high0[term] <= weight[term] * upper[term+1];
                    low0[term]  <= weight[term] * lower[term+1];
                    high1[term] <= weight[term] * upper[term];
                    low1[term]  <= weight[term] * lower[term];
                end
            end

            // Adder tree, first stage
            reg signed [HIGH_WIDTH-1:0] high_total0;
            reg signed [HIGH_WIDTH-1:0] high_total1;
            reg signed [LOW_WIDTH-1:0]  low_total0;
            reg signed [LOW_WIDTH-1:0]  low_total1;
            reg signed [HIGH_WIDTH-1:0] high_sum0;
            reg signed [HIGH_WIDTH-1:0] high_sum1;
            reg signed [LOW_WIDTH-1:0]  low_sum0;
            reg signed [LOW_WIDTH-1:0]  low_sum1;
            integer                     part;

            always @(*) begin
                high_total0 = 0;
                high_total1 = 0;
                low_total0  = 0;
                low_total1  = 0;
                for (part = 0; part < FIR_TAPS; part = part + 1) begin
                    high_total0 = high_total0 + high0[part];
                    high_total1 = high_total1 + high1[part];
                    low_total0  = low_total0 + low0[part];
                    low_total1  = low_total1 + low1[part];
                end
            end

            always @(posedge clk) begin
                high_sum0 <= high_total0;
                high_sum1 <= high_total1;
                low_sum0  <= low_total0;
                low_sum1  <= low_total1;
            end

            // Adder tree, second stage with the rounding constant
            reg signed [SUM_WIDTH-1:0] sum0;
            reg signed [SUM_WIDTH-1:0] sum1;

            wire signed [SUM_WIDTH-1:0] high_scaled0 = {high_sum0, 4'd0};
            wire signed [SUM_WIDTH-1:0] high_scaled1 = {high_sum1, 4'd0};
            wire signed [SUM_WIDTH-1:0] low_wide0    = {{(SUM_WIDTH-LOW_WIDTH){low_sum0[LOW_WIDTH-1]}}, low_sum0};
            wire signed [SUM_WIDTH-1:0] low_wide1    = {{(SUM_WIDTH-LOW_WIDTH){low_sum1[LOW_WIDTH-1]}}, low_sum1};

            always @(posedge clk) begin
                sum0 <= high_scaled0 + low_wide0 + ROUND;
                sum1 <= high_scaled1 + low_wide1 + ROUND;
            end

            // Scale and saturate
            reg [9:0] out0;
            reg [9:0] out1;

            always @(posedge clk) begin
                out0 <= saturate(sum0);
                out1 <= saturate(sum1);
            end

            assign sample0_out[10*trib+9:10*trib] = out0;
            assign sample1_out[10*trib+9:10*trib] = out1;
        end
    endgenerate

    assign fir_data = {sample1_out, sample0_out};

    // ------------------------------------------------------------------------
    // Shift by 6 and limit to 10 bits
    // ------------------------------------------------------------------------

    function [9:0] saturate;
        input signed [SUM_WIDTH-1:0] value;
        reg   signed [SUM_WIDTH-1:0] scaled;
        begin
            scaled = value >>> 6;
            if (scaled > 511)
                saturate = 10'h1ff;
            else if (scaled < -512)
                saturate = 10'h200;
            else
                saturate = scaled[9:0];
        end
    endfunction

endmodule
