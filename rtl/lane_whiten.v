// ============================================================================
// lane_whiten.v
// 2x2 whitening matrix into the lane output register
// ============================================================================

module lane_whiten (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [39:0] fir_data,
    input  wire        fir_valid,
    input  wire [47:0] whiten_coef,
    output wire [39:0] eq_data,
    output reg         eq_valid
);

    wire signed [11:0] w11 = whiten_coef[11:0];
    wire signed [11:0] w12 = whiten_coef[23:12];
    wire signed [11:0] w21 = whiten_coef[35:24];
    wire signed [11:0] w22 = whiten_coef[47:36];

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    reg valid_product;
    reg valid_sum;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_product <= 1'b0;
            valid_sum     <= 1'b0;
            eq_valid      <= 1'b0;
        end else begin
            valid_product <= fir_valid;
            valid_sum     <= valid_product;
            eq_valid      <= valid_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Samples 0 and 1
    // ------------------------------------------------------------------------

    genvar sample;

    generate
        for (sample = 0; sample < 2; sample = sample + 1) begin : g_sample

            wire signed [9:0] in_i = fir_data[20*sample+9:20*sample];
            wire signed [9:0] in_q = fir_data[20*sample+19:20*sample+10];

            // Multiply
            // Each input is taken as a signed upper part (bits 9:5) and an
            // unsigned lower part (bits 4:0), so the stage holds 12x5
            // products. The add stage weights the upper products by 32.
            wire signed [4:0] upper_i = in_i[9:5];
            wire signed [4:0] upper_q = in_q[9:5];
            wire signed [5:0] lower_i = {1'b0, in_i[4:0]};
            wire signed [5:0] lower_q = {1'b0, in_q[4:0]};

            reg signed [16:0] high11;
            reg signed [16:0] high12;
            reg signed [16:0] high21;
            reg signed [16:0] high22;
            reg signed [16:0] low11;
            reg signed [16:0] low12;
            reg signed [16:0] low21;
            reg signed [16:0] low22;

            always @(posedge clk) begin
                high11 <= w11 * upper_i;
                high12 <= w12 * upper_q;
                high21 <= w21 * upper_i;
                high22 <= w22 * upper_q;
                low11  <= w11 * lower_i;
                low12  <= w12 * lower_q;
                low21  <= w21 * lower_i;
                low22  <= w22 * lower_q;
            end

            // Add with the rounding constant
            wire signed [22:0] upper11 = {high11[16], high11, 5'd0};
            wire signed [22:0] upper12 = {high12[16], high12, 5'd0};
            wire signed [22:0] upper21 = {high21[16], high21, 5'd0};
            wire signed [22:0] upper22 = {high22[16], high22, 5'd0};
            wire signed [22:0] lower11 = {{6{low11[16]}}, low11};
            wire signed [22:0] lower12 = {{6{low12[16]}}, low12};
            wire signed [22:0] lower21 = {{6{low21[16]}}, low21};
            wire signed [22:0] lower22 = {{6{low22[16]}}, low22};

            reg signed [22:0] sum_i;
            reg signed [22:0] sum_q;

            always @(posedge clk) begin
                sum_i <= upper11 + upper12 + lower11 + lower12 + 23'sd128;
                sum_q <= upper21 + upper22 + lower21 + lower22 + 23'sd128;
            end

            // Scale and saturate
            reg [9:0] out_i;
            reg [9:0] out_q;

            always @(posedge clk) begin
                out_i <= saturate(sum_i);
                out_q <= saturate(sum_q);
            end

            assign eq_data[20*sample+9:20*sample]     = out_i;
            assign eq_data[20*sample+19:20*sample+10] = out_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shift by 8 and limit to 10 bits
    // ------------------------------------------------------------------------

    function [9:0] saturate;
        input signed [22:0] value;
        reg   signed [22:0] scaled;
        begin
            scaled = value >>> 8;
            if (scaled > 511)
                saturate = 10'h1ff;
            else if (scaled < -512)
                saturate = 10'h200;
            else
                saturate = scaled[9:0];
        end
    endfunction

endmodule
