// ============================================================================
// top_mgmt.v
// Host link, lane links and top registers
// ============================================================================

`include "rxfe_defines.vh"

module top_mgmt (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            test_enable,
    input  wire [31:0]     mgmt_in_data,
    input  wire            mgmt_in_valid,
    output reg             mgmt_in_ready,
    output reg  [31:0]     mgmt_out_data,
    output reg             mgmt_out_valid,
    input  wire            mgmt_out_ready,
    /* verilator lint_off MULTIDRIVEN */
    output reg  [8*32-1:0] cfg_data,
    /* verilator lint_on MULTIDRIVEN */
    output reg  [7:0]      cfg_valid,
    input  wire [7:0]      cfg_ready,
    input  wire [8*32-1:0] rsp_data,
    input  wire [7:0]      rsp_valid,
    input  wire            seq_req_valid,
    input  wire [31:0]     seq_req_data,
    input  wire [2:0]      seq_req_lane,
    input  wire            seq_req_last,
    input  wire            seq_req_hold,
    output reg             seq_req_ready,
    output wire            seq_rsp_valid,
    output wire [31:0]     seq_rsp_data,
    output wire            seq_rsp_last,
    output reg             auto_update,
    output reg  [7:0]      lane_manual,
    output reg             control_written,
    output reg  [31:0]     flat_floor,
    output reg  [31:0]     eig_floor,
    output reg  [9:0]      target,
    output wire [7:0]      reg_addr,
    input  wire [31:0]     reg_rdata,
    output reg             status_clear,
    output reg  [15:0]     status_clear_mask
);

    localparam [3:0] FIR_TAPS = `RXFE_FIR_TAPS;

    // ========================================================================
    // Encodings
    // ========================================================================

    // Both host buffers hold 17 words, a header and 16 data words.
    localparam [4:0] SLOT_LAST    = 5'd16;
    localparam [5:0] BUFFER_DEPTH = 6'd17;

    localparam [2:0] HOST_IDLE     = 3'd0;
    localparam [2:0] HOST_DECODE   = 3'd1;
    localparam [2:0] HOST_WAIT     = 3'd2;
    localparam [2:0] HOST_REPLY    = 3'd3;
    localparam [2:0] HOST_DATA     = 3'd4;
    localparam [2:0] HOST_FORWARD  = 3'd5;
    localparam [2:0] HOST_RESPONSE = 3'd6;

    localparam [3:0] OP_READ   = 4'd1;
    localparam [3:0] OP_WRITE  = 4'd2;
    localparam [3:0] OP_COMMIT = 4'd3;

    localparam [1:0] STATUS_DONE    = 2'd0;
    localparam [1:0] STATUS_REFUSED = 2'd1;
    localparam [1:0] STATUS_ERROR   = 2'd2;

    localparam [7:0] ADDR_CONTROL    = 8'h00;
    localparam [7:0] ADDR_FLAT_FLOOR = 8'h01;
    localparam [7:0] ADDR_EIG_FLOOR  = 8'h02;
    localparam [7:0] ADDR_TARGET     = 8'h03;
    localparam [7:0] ADDR_STATUS     = 8'h04;
    localparam [7:0] ADDR_BLOCK_INFO = 8'h20;

    localparam [8:0] LANE_FIR_I_END = {5'd0, FIR_TAPS} - 9'd1;
    localparam [8:0] LANE_FIR_Q_END = {5'd0, FIR_TAPS} + 9'd7;

    function [4:0] next_slot;
        input [4:0] slot;
        begin
            next_slot = (slot == SLOT_LAST) ? 5'd0 : slot + 5'd1;
        end
    endfunction

    // Words that follow a response header
    function [4:0] response_tail;
        input [2:0] op;
        input [3:0] count;
        input [1:0] status;
        begin
            if ((op == OP_READ[2:0]) && (status == STATUS_DONE))
                response_tail = {1'b0, count} + 5'd1;
            else
                response_tail = 5'd0;
        end
    endfunction

    // ========================================================================
    // Host input capture
    // ========================================================================

    reg [31:0] in_data_q;
    reg        in_valid_q;
    reg        in_ready_q;

    always @(posedge clk) begin
        in_data_q <= mgmt_in_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_ready_q <= 1'b0;
        end else begin
            in_valid_q <= mgmt_in_valid;
            in_ready_q <= mgmt_in_ready;
        end
    end

    wire in_push = in_valid_q & in_ready_q;

    // ========================================================================
    // Host packet buffer
    // ========================================================================

    // Each slot of a buffer or link register has its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    reg [17*32-1:0] in_buffer;
    /* verilator lint_on MULTIDRIVEN */
    reg [4:0]  in_write_slot;
    reg [4:0]  in_read_slot;
    reg [4:0]  in_count;
    reg [4:0]  in_packets;
    reg [4:0]  in_remaining;

    wire        in_pop;
    wire        in_take_header;
    wire [31:0] in_head = in_buffer[32*in_read_slot +: 32];

    // Packet framing on the write side
    wire in_is_header  = (in_remaining == 5'd0);
    wire in_is_write   = (in_data_q[31:28] == OP_WRITE);
    wire in_packet_end = in_push & (in_is_header ? !in_is_write : (in_remaining == 5'd1));

    wire [16:0] in_slot_clk;
    wire [16:0] in_slot_enable;

    rxfe_clock_gate u_gate_in_slot [16:0] (
        .clk         (clk),
        .enable      (in_slot_enable),
        .test_enable (test_enable),
        .gclk        (in_slot_clk)
    );

    genvar slot;

    // The write condition stays on every slot, since test_enable keeps the
    // gates open and the buffer must still hold in test mode.
    generate
        for (slot = 0; slot < 17; slot = slot + 1) begin : g_in_slot
            localparam [4:0] SLOT = slot;

            assign in_slot_enable[slot] = in_push & (in_write_slot == SLOT);

            always @(posedge in_slot_clk[slot]) begin
                if (in_slot_enable[slot])
                    in_buffer[32*slot +: 32] <= in_data_q;
            end
        end
    endgenerate

    wire [4:0] in_count_next = in_count + {4'd0, in_push} - {4'd0, in_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            in_write_slot <= 5'd0;
            in_read_slot  <= 5'd0;
            in_count      <= 5'd0;
            in_packets    <= 5'd0;
            in_remaining  <= 5'd0;
            mgmt_in_ready <= 1'b0;
        end else begin
            if (in_push) begin
                in_write_slot <= next_slot(in_write_slot);
                if (in_is_header)
                    in_remaining <= in_is_write ? {1'b0, in_data_q[23:20]} + 5'd1 : 5'd0;
                else
                    in_remaining <= in_remaining - 5'd1;
            end
            if (in_pop)
                in_read_slot <= next_slot(in_read_slot);
            in_count   <= in_count_next;
            in_packets <= in_packets + {4'd0, in_packet_end} - {4'd0, in_take_header};

            // A word taken on this edge reaches the buffer one edge later,
            // so it is counted as present. Pops are left out to keep
            // cfg_ready off this path, which delays ready by one cycle.
            mgmt_in_ready <= ({1'b0, in_count} + {5'd0, in_push} + {5'd0, mgmt_in_ready})
                             < BUFFER_DEPTH;
        end
    end

    // ========================================================================
    // Response buffer and host output
    // ========================================================================

    /* verilator lint_off MULTIDRIVEN */
    reg [17*32-1:0] out_buffer;
    /* verilator lint_on MULTIDRIVEN */
    reg [4:0]  out_write_slot;
    reg [4:0]  out_read_slot;
    reg [4:0]  out_count;

    reg        out_push;
    reg [31:0] out_push_data;

    // mgmt_out_ready enables the output register without a capture stage,
    // because holding a word and presenting the next one are decided on the
    // same edge. The port budget must leave time for this enable.
    wire out_load = !mgmt_out_valid | mgmt_out_ready;
    wire out_pop  = out_load & (out_count != 5'd0);

    // A slot's gate opens in every state that can push a response word,
    // which keeps the lane response and its 8-way select off the enable.
    wire        out_active;
    wire [16:0] out_slot_clk;
    wire [16:0] out_slot_enable;

    rxfe_clock_gate u_gate_out_slot [16:0] (
        .clk         (clk),
        .enable      (out_slot_enable),
        .test_enable (test_enable),
        .gclk        (out_slot_clk)
    );

    generate
        for (slot = 0; slot < 17; slot = slot + 1) begin : g_out_slot
            localparam [4:0] SLOT = slot;

            assign out_slot_enable[slot] = out_active & (out_write_slot == SLOT);

            always @(posedge out_slot_clk[slot]) begin
                if (out_push && out_write_slot == SLOT)
                    out_buffer[32*slot +: 32] <= out_push_data;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            out_write_slot <= 5'd0;
            out_read_slot  <= 5'd0;
            out_count      <= 5'd0;
            mgmt_out_valid <= 1'b0;
        end else begin
            if (out_push)
                out_write_slot <= next_slot(out_write_slot);
            if (out_pop)
                out_read_slot <= next_slot(out_read_slot);
            out_count <= out_count + {4'd0, out_push} - {4'd0, out_pop};
            if (out_load)
                mgmt_out_valid <= (out_count != 5'd0);
        end
    end

    // With the buffer empty and no word presented, the head slot can
    // change only by a push, which makes out_count nonzero first. The gate
    // is open through reset because out_load reloads the head slot there.
    wire out_data_clk;

    rxfe_clock_gate u_gate_out_data (
        .clk         (clk),
        .enable      (mgmt_out_valid | (out_count != 5'd0) | ~rst_n),
        .test_enable (test_enable),
        .gclk        (out_data_clk)
    );

    always @(posedge out_data_clk) begin
        if (out_load)
            mgmt_out_data <= out_buffer[32*out_read_slot +: 32];
    end

    // ========================================================================
    // Lane link registers
    // ========================================================================

    /* verilator lint_off MULTIDRIVEN */
    reg [8*32-1:0] rsp_data_q;
    /* verilator lint_on MULTIDRIVEN */
    reg [7:0]      rsp_valid_q;

    // A lane changes rsp_data only on an edge that leaves rsp_valid high,
    // so a link's capture is skipped only when its word repeats.
    wire [7:0] rsp_link_clk;

    rxfe_clock_gate u_gate_rsp_link [7:0] (
        .clk         (clk),
        .enable      (rsp_valid),
        .test_enable (test_enable),
        .gclk        (rsp_link_clk)
    );

    genvar link;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_rsp_link
            always @(posedge rsp_link_clk[link]) begin
                rsp_data_q[32*link +: 32] <= rsp_data[32*link +: 32];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            rsp_valid_q <= 8'd0;
        else
            rsp_valid_q <= rsp_valid;
    end

    wire [7:0] cfg_free = ~cfg_valid | cfg_ready;

    // ========================================================================
    // Sequencer request queue
    // ========================================================================

    /* verilator lint_off MULTIDRIVEN */
    reg [2*37-1:0] seq_queue;
    /* verilator lint_on MULTIDRIVEN */
    reg        seq_write_slot;
    reg        seq_read_slot;
    reg [1:0]  seq_count;

    wire        seq_push       = seq_req_valid & seq_req_ready;
    wire [36:0] seq_head       = seq_queue[37*seq_read_slot +: 37];
    wire        seq_head_valid = (seq_count != 2'd0);
    wire [31:0] seq_head_data  = seq_head[31:0];
    wire [2:0]  seq_head_lane  = seq_head[34:32];
    wire        seq_head_last  = seq_head[35];
    wire        seq_head_hold  = seq_head[36];
    wire        seq_go;

    wire [1:0] seq_slot_clk;
    wire [1:0] seq_slot_enable;

    rxfe_clock_gate u_gate_seq_slot [1:0] (
        .clk         (clk),
        .enable      (seq_slot_enable),
        .test_enable (test_enable),
        .gclk        (seq_slot_clk)
    );

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_seq_slot
            localparam [0:0] SLOT = slot;

            assign seq_slot_enable[slot] = seq_push & (seq_write_slot == SLOT);

            always @(posedge seq_slot_clk[slot]) begin
                if (seq_slot_enable[slot])
                    seq_queue[37*slot +: 37] <= {seq_req_hold, seq_req_last, seq_req_lane, seq_req_data};
            end
        end
    endgenerate

    wire [1:0] seq_count_next = seq_count + {1'b0, seq_push} - {1'b0, seq_go};

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_write_slot <= 1'b0;
            seq_read_slot  <= 1'b0;
            seq_count      <= 2'd0;
            seq_req_ready  <= 1'b0;
        end else begin
            if (seq_push)
                seq_write_slot <= !seq_write_slot;
            if (seq_go)
                seq_read_slot <= !seq_read_slot;
            seq_count     <= seq_count_next;
            seq_req_ready <= (seq_count_next != 2'd2);
        end
    end

    // ========================================================================
    // Sequencer link ownership
    // ========================================================================

    reg       seq_busy;
    reg [2:0] seq_lane;
    reg       seq_sending;
    reg       seq_packet_hold;
    reg       seq_hold;
    reg       seq_rsp_done;
    reg       seq_rsp_header;
    reg [4:0] seq_rsp_remaining;

    wire       host_on_link;
    wire [2:0] host_lane;

    // A sequencer packet starts only with no sequencer request outstanding,
    // so its responses never meet on the sequencer port.
    wire seq_start = seq_head_valid & !seq_sending & !seq_busy
                   & !(host_on_link & (host_lane == seq_head_lane))
                   & cfg_free[seq_head_lane];
    wire seq_next  = seq_head_valid & seq_sending & cfg_free[seq_head_lane];
    assign seq_go  = seq_start | seq_next;

    assign seq_rsp_valid = seq_busy & !seq_rsp_done & rsp_valid_q[seq_lane];
    assign seq_rsp_data  = rsp_data_q[32*seq_lane +: 32];

    wire [4:0] seq_rsp_tail = response_tail(seq_rsp_data[30:28], seq_rsp_data[23:20],
                                            seq_rsp_data[9:8]);

    assign seq_rsp_last = seq_rsp_header ? (seq_rsp_tail == 5'd0) : (seq_rsp_remaining == 5'd1);

    wire seq_finish = seq_busy & !seq_sending & (seq_rsp_done | (seq_rsp_valid & seq_rsp_last));

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_busy          <= 1'b0;
            seq_lane          <= 3'd0;
            seq_sending       <= 1'b0;
            seq_packet_hold   <= 1'b0;
            seq_hold          <= 1'b0;
            seq_rsp_done      <= 1'b0;
            seq_rsp_header    <= 1'b1;
            seq_rsp_remaining <= 5'd0;
        end else begin
            if (seq_start) begin
                seq_busy     <= 1'b1;
                seq_lane     <= seq_head_lane;
                seq_rsp_done <= 1'b0;
            end else if (seq_finish) begin
                seq_busy <= 1'b0;
                seq_hold <= seq_packet_hold;
            end

            if (seq_go) begin
                seq_sending <= !seq_head_last;
                if (seq_head_last)
                    seq_packet_hold <= seq_head_hold;
            end

            if (seq_rsp_valid) begin
                if (seq_rsp_last) begin
                    seq_rsp_done   <= 1'b1;
                    seq_rsp_header <= 1'b1;
                end else begin
                    seq_rsp_header <= 1'b0;
                end
                seq_rsp_remaining <= seq_rsp_header ? seq_rsp_tail : seq_rsp_remaining - 5'd1;
            end
        end
    end

    // ========================================================================
    // Host request decode
    // ========================================================================

    reg [2:0]  host_state;
    reg [31:0] header;
    reg [1:0]  host_status;
    reg        host_forward;
    reg        host_top_read;
    reg        host_top_write;
    reg [4:0]  host_need;
    reg [4:0]  host_words;
    reg        host_header_sent;
    reg        host_rsp_done;
    reg        host_rsp_header;
    reg [4:0]  host_rsp_remaining;
    reg [7:0]  local_address;

    wire [3:0] header_op      = header[31:28];
    wire [3:0] header_target  = header[27:24];
    wire [3:0] header_count   = header[23:20];
    wire [7:0] header_address = header[7:0];
    wire [8:0] header_end     = {1'b0, header_address} + {5'd0, header_count};

    wire op_read   = (header_op == OP_READ);
    wire op_write  = (header_op == OP_WRITE);
    wire op_commit = (header_op == OP_COMMIT);
    wire to_lane   = !header_target[3];
    wire to_top    = (header_target == 4'd8);

    // Readable top ranges 0x00-0x05, 0x08-0x17 and 0x20, writable 0x00-0x04
    wire top_readable = (header_end <= 9'h005)
                      | ((header_address >= 8'h08) & (header_end <= 9'h017))
                      | ((header_address == ADDR_BLOCK_INFO) & (header_count == 4'd0));
    wire top_writable = (header_end <= 9'h004);

    // A write refused for an automatic lane must be valid otherwise, so that
    // a write that also misses a lane register still gets the lane's error
    // status.
    wire shadow_range = (header_end <= LANE_FIR_I_END)
                      | ((header_address >= 8'h08) & (header_end <= LANE_FIR_Q_END))
                      | ((header_address >= 8'h10) & (header_end <= 9'h013));

    wire request_error = !(op_read | op_write | op_commit)
                       | !(to_lane | to_top)
                       | (to_top & op_commit)
                       | (to_top & op_read & !top_readable)
                       | (to_top & op_write & !top_writable);
    wire request_refused = !request_error & to_lane & auto_update & !lane_manual[host_lane]
                         & (op_commit | (op_write & shadow_range));
    wire request_local   = request_error | request_refused | to_top;
    wire request_read    = !request_error & !request_refused & op_read;
    wire top_read        = !request_error & to_top & op_read;

    wire [4:0] data_words = {1'b0, header_count} + 5'd1;

    // ========================================================================
    // Host request sequence
    // ========================================================================

    wire out_room = ({1'b0, out_count} + {1'b0, host_need}) <= BUFFER_DEPTH;

    assign host_lane    = header[26:24];
    assign host_on_link = (host_state == HOST_FORWARD) | (host_state == HOST_RESPONSE);

    // On a tie for a free link the sequencer goes first.
    wire host_link_free = !((seq_busy | seq_hold) & (seq_lane == host_lane))
                        & !(seq_head_valid & !seq_sending & (seq_head_lane == host_lane));

    wire        host_send     = (host_state == HOST_FORWARD) & cfg_free[host_lane];
    wire [31:0] host_word     = host_header_sent ? in_head : header;
    wire        host_data_pop = (host_state == HOST_DATA) & !host_top_read;

    assign in_take_header = (host_state == HOST_IDLE) & (in_packets != 5'd0);
    assign in_pop = in_take_header | host_data_pop | (host_send & host_header_sent);

    wire [31:0] lane_rsp_word  = rsp_data_q[32*host_lane +: 32];
    wire        lane_rsp_valid = host_on_link & !host_rsp_done & rsp_valid_q[host_lane];
    wire [4:0]  lane_rsp_tail  = response_tail(lane_rsp_word[30:28], lane_rsp_word[23:20],
                                               lane_rsp_word[9:8]);
    wire        lane_rsp_last  = host_rsp_header ? (lane_rsp_tail == 5'd0)
                                                 : (host_rsp_remaining == 5'd1);

    wire header_clk;

    rxfe_clock_gate u_gate_header (
        .clk         (clk),
        .enable      (in_take_header),
        .test_enable (test_enable),
        .gclk        (header_clk)
    );

    always @(posedge header_clk) begin
        if (in_take_header)
            header <= in_head;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            host_state         <= HOST_IDLE;
            host_status        <= STATUS_DONE;
            host_forward       <= 1'b0;
            host_top_read      <= 1'b0;
            host_top_write     <= 1'b0;
            host_need          <= 5'd0;
            host_words         <= 5'd0;
            host_header_sent   <= 1'b0;
            host_rsp_done      <= 1'b0;
            host_rsp_header    <= 1'b1;
            host_rsp_remaining <= 5'd0;
            local_address      <= 8'd0;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (in_take_header)
                        host_state <= HOST_DECODE;
                end

                HOST_DECODE: begin
                    host_status    <= request_error ? STATUS_ERROR :
                                      (request_refused ? STATUS_REFUSED : STATUS_DONE);
                    host_forward   <= !request_local;
                    host_top_read  <= top_read;
                    host_top_write <= !request_error & to_top & op_write;
                    host_need      <= request_read ? data_words + 5'd1 : 5'd1;
                    host_words     <= (op_write | top_read) ? data_words : 5'd0;
                    local_address  <= header_address;
                    host_state     <= HOST_WAIT;
                end

                HOST_WAIT: begin
                    if (out_room & !host_forward) begin
                        host_state <= HOST_REPLY;
                    end else if (out_room & host_link_free) begin
                        host_header_sent <= 1'b0;
                        host_rsp_done    <= 1'b0;
                        host_state       <= HOST_FORWARD;
                    end
                end

                HOST_REPLY: begin
                    host_state <= (host_words != 5'd0) ? HOST_DATA : HOST_IDLE;
                end

                HOST_DATA: begin
                    local_address <= local_address + 8'd1;
                    host_words    <= host_words - 5'd1;
                    if (host_words == 5'd1)
                        host_state <= HOST_IDLE;
                end

                HOST_FORWARD: begin
                    if (host_send) begin
                        host_header_sent <= 1'b1;
                        if (host_header_sent)
                            host_words <= host_words - 5'd1;
                        if (host_header_sent ? (host_words == 5'd1) : (host_words == 5'd0))
                            host_state <= HOST_RESPONSE;
                    end
                end

                HOST_RESPONSE: begin
                    if (host_rsp_done)
                        host_state <= HOST_IDLE;
                end

                default: begin
                    host_state <= HOST_IDLE;
                end
            endcase

            // Response from the lane, which may end before the request does
            if (lane_rsp_valid) begin
                if (lane_rsp_last) begin
                    host_rsp_done   <= 1'b1;
                    host_rsp_header <= 1'b1;
                end else begin
                    host_rsp_header <= 1'b0;
                end
                host_rsp_remaining <= host_rsp_header ? lane_rsp_tail : host_rsp_remaining - 5'd1;
            end
        end
    end

    // ========================================================================
    // Top registers
    // ========================================================================

    wire top_write = (host_state == HOST_DATA) & host_top_write;

    wire flat_floor_write = top_write & (local_address == ADDR_FLAT_FLOOR);
    wire eig_floor_write  = top_write & (local_address == ADDR_EIG_FLOOR);
    wire target_write     = top_write & (local_address == ADDR_TARGET);

    wire flat_floor_clk;
    wire eig_floor_clk;
    wire target_clk;

    rxfe_clock_gate u_gate_flat_floor (
        .clk         (clk),
        .enable      (flat_floor_write | ~rst_n),
        .test_enable (test_enable),
        .gclk        (flat_floor_clk)
    );

    rxfe_clock_gate u_gate_eig_floor (
        .clk         (clk),
        .enable      (eig_floor_write | ~rst_n),
        .test_enable (test_enable),
        .gclk        (eig_floor_clk)
    );

    rxfe_clock_gate u_gate_target (
        .clk         (clk),
        .enable      (target_write | ~rst_n),
        .test_enable (test_enable),
        .gclk        (target_clk)
    );

    always @(posedge flat_floor_clk) begin
        if (!rst_n)
            flat_floor <= 32'd1;
        else if (flat_floor_write)
            flat_floor <= in_head;
    end

    always @(posedge eig_floor_clk) begin
        if (!rst_n)
            eig_floor <= 32'd1;
        else if (eig_floor_write)
            eig_floor <= in_head;
    end

    always @(posedge target_clk) begin
        if (!rst_n)
            target <= 10'd128;
        else if (target_write)
            target <= in_head[9:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            status_clear <= 1'b0;
        else
            status_clear <= top_write & (local_address == ADDR_STATUS);
    end

    // The mask is read only on the edge after a top write, by status_clear
    // and control_written, so it loads on every edge of its clock.
    wire clear_mask_clk;

    rxfe_clock_gate u_gate_clear_mask (
        .clk         (clk),
        .enable      (top_write),
        .test_enable (test_enable),
        .gclk        (clear_mask_clk)
    );

    always @(posedge clear_mask_clk) begin
        status_clear_mask <= in_head[15:0];
    end

    // AUTO and LANE_MANUAL load together one edge after the CONTROL write,
    // from the copy of the word in status_clear_mask. Loading from in_head
    // would add endpoints to the worst setup path, which starts at
    // in_read_slot. The next request is still decoded after the load.
    always @(posedge clk) begin
        if (!rst_n)
            control_written <= 1'b0;
        else
            control_written <= top_write & (local_address == ADDR_CONTROL);
    end

    wire control_clk;

    rxfe_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (control_written | ~rst_n),
        .test_enable (test_enable),
        .gclk        (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            auto_update <= 1'b1;
            lane_manual <= 8'd0;
        end else if (control_written) begin
            auto_update <= status_clear_mask[0];
            lane_manual <= status_clear_mask[15:8];
        end
    end

    assign reg_addr = local_address;

    reg [31:0] top_rdata;

    always @(*) begin
        case (local_address)
            ADDR_CONTROL:    top_rdata = {16'd0, lane_manual, 7'd0, auto_update};
            ADDR_FLAT_FLOOR: top_rdata = flat_floor;
            ADDR_EIG_FLOOR:  top_rdata = eig_floor;
            ADDR_TARGET:     top_rdata = {22'd0, target};
            ADDR_BLOCK_INFO: top_rdata = {24'd0, 4'd7, FIR_TAPS};
            default:         top_rdata = reg_rdata;
        endcase
    end

    // ========================================================================
    // Response words to the host
    // ========================================================================

    assign out_active = (host_state == HOST_REPLY) | (host_state == HOST_DATA) | host_on_link;

    always @(*) begin
        out_push      = 1'b0;
        out_push_data = lane_rsp_word;
        if (host_state == HOST_REPLY) begin
            out_push      = 1'b1;
            out_push_data = {1'b1, header_op[2:0], header_target, header_count,
                             10'd0, host_status, header_address};
        end else if ((host_state == HOST_DATA) & host_top_read) begin
            out_push      = 1'b1;
            out_push_data = top_rdata;
        end else if (lane_rsp_valid) begin
            out_push      = 1'b1;
        end
    end

    // ========================================================================
    // Configuration link registers
    // ========================================================================

    // The enable leaves out cfg_free, so the lane's cfg_ready stays off it.
    wire [7:0] cfg_link_clk;
    wire [7:0] cfg_link_enable;

    rxfe_clock_gate u_gate_cfg_link [7:0] (
        .clk         (clk),
        .enable      (cfg_link_enable),
        .test_enable (test_enable),
        .gclk        (cfg_link_clk)
    );

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            localparam [2:0] LANE = link;

            wire host_load = host_send & (host_lane == LANE);
            wire seq_load  = seq_go & (seq_head_lane == LANE);

            assign cfg_link_enable[link] = ((host_state == HOST_FORWARD) & (host_lane == LANE))
                                         | (seq_head_valid & (seq_head_lane == LANE));

            always @(posedge cfg_link_clk[link]) begin
                if (host_load)
                    cfg_data[32*link +: 32] <= host_word;
                else if (seq_load)
                    cfg_data[32*link +: 32] <= seq_head_data;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    cfg_valid[link] <= 1'b0;
                else if (host_load | seq_load)
                    cfg_valid[link] <= 1'b1;
                else if (cfg_ready[link])
                    cfg_valid[link] <= 1'b0;
            end
        end
    endgenerate

endmodule
