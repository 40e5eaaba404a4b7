// ============================================================================
// lane_cfg.v
// Configuration link, lane registers and commit
// ============================================================================

`include "rxfe_defines.vh"

module lane_cfg #(
    parameter FIR_TAPS = `RXFE_FIR_TAPS
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_enable,
    input  wire [31:0]              cfg_data,
    input  wire                     cfg_valid,
    output reg                      cfg_ready,
    output reg  [31:0]              rsp_data,
    output reg                      rsp_valid,
    input  wire                     rsp_ready,
    output wire [FIR_TAPS*10-1:0]   fir_i_coef,
    output wire [FIR_TAPS*10-1:0]   fir_q_coef,
    output wire [47:0]              whiten_coef,
    output reg  [1:0]               window_code,
    input  wire [31:0]              slips,
    input  wire [32:0]              sum_ii,
    input  wire [32:0]              sum_qq,
    input  wire [33:0]              sum_iq,
    input  wire [1:0]               sum_code,
    input  wire [15:0]              sum_number
);

    localparam CENTER = (FIR_TAPS - 1) / 2;

    localparam OP_READ   = 4'd1;
    localparam OP_WRITE  = 4'd2;
    localparam OP_COMMIT = 4'd3;

    localparam ST_HEAD   = 3'd0;
    localparam ST_DATA   = 3'd1;
    localparam ST_COMMIT = 3'd2;
    localparam ST_REPLY  = 3'd3;
    localparam ST_SEND   = 3'd4;
    localparam ST_READ   = 3'd5;

    // ------------------------------------------------------------------------
    // Link input register
    // ------------------------------------------------------------------------

    // Bits 19:10 of a header are zero and data words use bits 11:0 only, so
    // bits 19:12 are not kept.
    reg  [11:0] in_high;
    reg  [11:0] in_low;
    reg         in_valid;

    wire cfg_take = cfg_valid & cfg_ready;

    always @(posedge clk) begin
        if (cfg_take) begin
            in_high <= cfg_data[31:20];
            in_low  <= cfg_data[11:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= cfg_take;
    end

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    wire [3:0] head_op      = in_high[11:8];
    wire [3:0] head_target  = in_high[7:4];
    wire [3:0] head_count   = in_high[3:0];
    wire [7:0] head_address = in_low[7:0];
    wire [8:0] head_last    = {1'b0, head_address} + {5'd0, head_count};

    // A range is good when it lies inside one register block. The blocks
    // never touch, because taps stop at 6.
    function inside_block;
        input [8:0] first;
        input [8:0] last;
        input [8:0] low;
        input [8:0] high;
        begin
            inside_block = (first >= low) && (last <= high);
        end
    endfunction

    wire [8:0] head_first = {1'b0, head_address};

    wire writable =
        inside_block(head_first, head_last, 9'h000, 9'h000 + FIR_TAPS - 1) ||
        inside_block(head_first, head_last, 9'h008, 9'h008 + FIR_TAPS - 1) ||
        inside_block(head_first, head_last, 9'h010, 9'h013) ||
        inside_block(head_first, head_last, 9'h040, 9'h040);

    wire readable =
        writable ||
        inside_block(head_first, head_last, 9'h020, 9'h020 + FIR_TAPS - 1) ||
        inside_block(head_first, head_last, 9'h028, 9'h028 + FIR_TAPS - 1) ||
        inside_block(head_first, head_last, 9'h030, 9'h033) ||
        inside_block(head_first, head_last, 9'h040, 9'h042) ||
        inside_block(head_first, head_last, 9'h048, 9'h04e);

    // ------------------------------------------------------------------------
    // Packet control
    // ------------------------------------------------------------------------

    reg [2:0] state;
    reg [3:0] packet_op;
    reg [3:0] packet_target;
    reg [3:0] packet_count;
    reg [7:0] packet_address;
    reg       packet_error;
    reg [7:0] pointer;
    reg [3:0] words_left;
    reg [4:0] words_to_take;
    reg [3:0] commit_delay;

    // The whitening copy trails the FIR copy by the four FIR stages, so each
    // output sample is computed with one coefficient set.
    wire head_seen    = (state == ST_HEAD) & in_valid;
    wire commit_fir   = head_seen & (head_op == OP_COMMIT);
    wire commit_white = commit_delay[3];
    wire data_write   = (state == ST_DATA) & in_valid & ~packet_error;
    wire rsp_move     = rsp_valid & rsp_ready;

    wire [31:0] reply_header = {1'b1, packet_op[2:0], packet_target, packet_count,
                                10'd0, packet_error, 1'b0, packet_address};

    reg  [31:0] read_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= ST_HEAD;
            cfg_ready    <= 1'b0;
            rsp_valid    <= 1'b0;
            commit_delay <= 4'd0;
        end else begin
            commit_delay <= {commit_delay[2:0], commit_fir};
            case (state)
                ST_HEAD: begin
                    if (in_valid) begin
                        packet_op      <= head_op;
                        packet_target  <= head_target;
                        packet_count   <= head_count;
                        packet_address <= head_address;
                        pointer        <= head_address;
                        words_left     <= head_count;
                        words_to_take  <= {1'b0, head_count} + 5'd1;
                        case (head_op)
                            OP_READ: begin
                                packet_error <= ~readable;
                                state        <= ST_REPLY;
                            end
                            OP_WRITE: begin
                                packet_error <= ~writable;
                                cfg_ready    <= 1'b1;
                                state        <= ST_DATA;
                            end
                            OP_COMMIT: begin
                                packet_error <= 1'b0;
                                state        <= ST_COMMIT;
                            end
                            default: begin
                                // An unknown op is a header alone.
                                packet_error <= 1'b1;
                                state        <= ST_REPLY;
                            end
                        endcase
                    end else if (cfg_take) begin
                        // Drop ready on the edge that takes a header, since
                        // the next word cannot be placed until it is decoded.
                        cfg_ready <= 1'b0;
                    end else begin
                        cfg_ready <= 1'b1;
                    end
                end
                ST_DATA: begin
                    if (cfg_take) begin
                        words_to_take <= words_to_take - 5'd1;
                        if (words_to_take == 5'd1)
                            cfg_ready <= 1'b0;
                    end
                    if (in_valid) begin
                        pointer <= pointer + 8'd1;
                        if (words_left == 4'd0)
                            state <= ST_REPLY;
                        else
                            words_left <= words_left - 4'd1;
                    end
                end
                ST_COMMIT: begin
                    if (commit_white)
                        state <= ST_REPLY;
                end
                ST_REPLY: begin
                    rsp_data  <= reply_header;
                    rsp_valid <= 1'b1;
                    state     <= ST_SEND;
                end
                ST_SEND: begin
                    if (rsp_move) begin
                        if (packet_op == OP_READ && !packet_error) begin
                            rsp_data <= read_word;
                            pointer  <= pointer + 8'd1;
                            state    <= ST_READ;
                        end else begin
                            rsp_valid <= 1'b0;
                            cfg_ready <= 1'b1;
                            state     <= ST_HEAD;
                        end
                    end
                end
                ST_READ: begin
                    if (rsp_move) begin
                        if (words_left == 4'd0) begin
                            rsp_valid <= 1'b0;
                            cfg_ready <= 1'b1;
                            state     <= ST_HEAD;
                        end else begin
                            rsp_data   <= read_word;
                            pointer    <= pointer + 8'd1;
                            words_left <= words_left - 4'd1;
                        end
                    end
                end
                default: begin
                    state <= ST_HEAD;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient banks
    // ------------------------------------------------------------------------

    wire [9:0]  fir_i_shadow [0:FIR_TAPS-1];
    wire [9:0]  fir_q_shadow [0:FIR_TAPS-1];
    wire [11:0] white_shadow [0:3];
    reg  [9:0]  fir_i_active [0:FIR_TAPS-1];
    reg  [9:0]  fir_q_active [0:FIR_TAPS-1];
    reg  [11:0] white_active [0:3];

    wire fir_active_clk;
    wire white_active_clk;

    rxfe_clock_gate u_gate_fir_active (
        .clk         (clk),
        .enable      (commit_fir | ~rst_n),
        .test_enable (test_enable),
        .gclk        (fir_active_clk)
    );

    rxfe_clock_gate u_gate_white_active (
        .clk         (clk),
        .enable      (commit_white | ~rst_n),
        .test_enable (test_enable),
        .gclk        (white_active_clk)
    );

    integer tap;

    always @(posedge fir_active_clk) begin
        for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin
            if (!rst_n) begin
                fir_i_active[tap] <= (tap == CENTER) ? 10'd256 : 10'd0;
                fir_q_active[tap] <= (tap == CENTER) ? 10'd256 : 10'd0;
            end else begin
                fir_i_active[tap] <= fir_i_shadow[tap];
                fir_q_active[tap] <= fir_q_shadow[tap];
            end
        end
    end

    always @(posedge white_active_clk) begin
        if (!rst_n) begin
            white_active[0] <= 12'd256;
            white_active[1] <= 12'd0;
            white_active[2] <= 12'd0;
            white_active[3] <= 12'd256;
        end else begin
            white_active[0] <= white_shadow[0];
            white_active[1] <= white_shadow[1];
            white_active[2] <= white_shadow[2];
            white_active[3] <= white_shadow[3];
        end
    end

    genvar coef;

    generate
        for (coef = 0; coef < FIR_TAPS; coef = coef + 1) begin : g_fir_shadow

            wire      fir_i_clk;
            wire      fir_q_clk;
            reg [9:0] fir_i_value;
            reg [9:0] fir_q_value;

            rxfe_clock_gate u_gate_i (
                .clk         (clk),
                .enable      ((data_write & (pointer == coef)) | ~rst_n),
                .test_enable (test_enable),
                .gclk        (fir_i_clk)
            );

            rxfe_clock_gate u_gate_q (
                .clk         (clk),
                .enable      ((data_write & (pointer == 8 + coef)) | ~rst_n),
                .test_enable (test_enable),
                .gclk        (fir_q_clk)
            );

            always @(posedge fir_i_clk) begin
                if (!rst_n)
                    fir_i_value <= (coef == CENTER) ? 10'd256 : 10'd0;
                else
                    fir_i_value <= in_low[9:0];
            end

            always @(posedge fir_q_clk) begin
                if (!rst_n)
                    fir_q_value <= (coef == CENTER) ? 10'd256 : 10'd0;
                else
                    fir_q_value <= in_low[9:0];
            end

            assign fir_i_shadow[coef] = fir_i_value;
            assign fir_q_shadow[coef] = fir_q_value;

            assign fir_i_coef[10*coef+9:10*coef] = fir_i_active[coef];
            assign fir_q_coef[10*coef+9:10*coef] = fir_q_active[coef];
        end

        for (coef = 0; coef < 4; coef = coef + 1) begin : g_white_shadow

            wire       white_clk;
            reg [11:0] white_value;

            rxfe_clock_gate u_gate (
                .clk         (clk),
                .enable      ((data_write & (pointer == 8'h10 + coef)) | ~rst_n),
                .test_enable (test_enable),
                .gclk        (white_clk)
            );

            always @(posedge white_clk) begin
                if (!rst_n)
                    white_value <= (coef == 0 || coef == 3) ? 12'd256 : 12'd0;
                else
                    white_value <= in_low[11:0];
            end

            assign white_shadow[coef] = white_value;

            assign whiten_coef[12*coef+11:12*coef] = white_active[coef];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // WINDOW register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            window_code <= 2'd0;
        else if (data_write && pointer == 8'h40)
            window_code <= in_low[1:0];
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    // Addresses outside the map are never read, since every range is
    // checked at the header.
    wire [2:0] index = pointer[2:0];

    always @(*) begin
        case (pointer[7:3])
            5'h00:   read_word = {{22{fir_i_shadow[index][9]}}, fir_i_shadow[index]};
            5'h01:   read_word = {{22{fir_q_shadow[index][9]}}, fir_q_shadow[index]};
            5'h02:   read_word = {{20{white_shadow[index[1:0]][11]}}, white_shadow[index[1:0]]};
            5'h04:   read_word = {{22{fir_i_active[index][9]}}, fir_i_active[index]};
            5'h05:   read_word = {{22{fir_q_active[index][9]}}, fir_q_active[index]};
            5'h06:   read_word = {{20{white_active[index[1:0]][11]}}, white_active[index[1:0]]};
            5'h08: begin
                case (index)
                    3'd0:    read_word = {30'd0, window_code};
                    3'd1:    read_word = slips;
                    default: read_word = FIR_TAPS;
                endcase
            end
            default: begin
                case (index)
                    3'd0:    read_word = sum_ii[31:0];
                    3'd1:    read_word = {31'd0, sum_ii[32]};
                    3'd2:    read_word = sum_qq[31:0];
                    3'd3:    read_word = {31'd0, sum_qq[32]};
                    3'd4:    read_word = sum_iq[31:0];
                    3'd5:    read_word = {24'd0, {6{sum_iq[33]}}, sum_iq[33:32]};
                    default: read_word = {sum_number, 14'd0, sum_code};
                endcase
            end
        endcase
    end

endmodule
