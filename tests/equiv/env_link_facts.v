// ============================================================================
// env_link_facts.v
// Link invariants of top_seq and top_mgmt
// ============================================================================

`include "rxfe_defines.vh"

// Each fact ties the words that the host or the sequencer still has to
// load onto a link to the link model's count, or the top's response count to
// the model's. Without them pdr had not closed the header run after 12
// minutes.
module equiv_link_facts (
    input  wire [2:0]   host_state,
    input  wire [31:0]  host_header,
    input  wire         host_header_sent,
    input  wire [4:0]   host_words,
    input  wire         host_forward,
    input  wire         host_rsp_done,
    input  wire         host_rsp_header,
    input  wire [4:0]   host_rsp_remaining,
    input  wire         seq_busy,
    input  wire [2:0]   seq_lane,
    input  wire         seq_sending,
    input  wire [1:0]   seq_count,
    input  wire         seq_read_slot,
    input  wire [73:0]  seq_queue,
    input  wire         seq_rsp_done,
    input  wire         seq_rsp_header,
    input  wire [4:0]   seq_rsp_remaining,
    input  wire [7:0]   rsp_valid_q,
    input  wire [255:0] rsp_data_q,
    input  wire         request_valid,
    input  wire [31:0]  request_data,
    input  wire         request_last,
    input  wire [2:0]   word_index,
    input  wire [2:0]   packet,
    input  wire [1:0]   seq_state,
    input  wire [2:0]   request_lane,
    input  wire         cordic_pulse,
    input  wire         cordic_finished,
    input  wire         cordic_running,
    input  wire [7:0]   cfg_valid,
    input  wire [255:0] cfg_data,
    input  wire [15:0]  phase,
    input  wire [39:0]  owed,
    input  wire [39:0]  words,
    input  wire [7:0]   released,
    output wire [7:0]   check_unowned,
    output wire [7:0]   check_host,
    output wire [7:0]   check_seq,
    output wire [7:0]   check_answer,
    output wire         check_order
);

    localparam [2:0] HOST_IDLE     = 3'd0;
    localparam [2:0] HOST_WAIT     = 3'd2;
    localparam [2:0] HOST_FORWARD  = 3'd5;
    localparam [2:0] HOST_RESPONSE = 3'd6;

    localparam [2:0] PACKET_SUMS   = 3'd0;
    localparam [2:0] PACKET_FIR_I  = 3'd1;
    localparam [2:0] PACKET_FIR_Q  = 3'd2;
    localparam [2:0] PACKET_WHITEN = 3'd3;
    localparam [2:0] PACKET_COMMIT = 3'd4;

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_MEASURE = 2'd1;
    localparam [1:0] STATE_BURST   = 2'd2;

    localparam [1:0] PHASE_IDLE    = 2'd0;
    localparam [1:0] PHASE_OWED    = 2'd1;
    localparam [1:0] PHASE_WORDS   = 2'd2;

    localparam [4:0] FIR_WORDS     = `RXFE_FIR_TAPS;

    // Data words after a header, as lane_cfg takes them
    function [4:0] data_words;
        input [31:0] word;
        begin
            data_words = (word[31:28] == 4'd2) ? {1'b0, word[23:20]} + 5'd1 : 5'd0;
        end
    endfunction

    // Response words after a header, as top_mgmt counts them
    function [4:0] tail;
        input [31:0] word;
        begin
            tail = ((word[30:28] == 3'd1) && (word[9:8] == 2'd0)) ? {1'b0, word[23:20]} + 5'd1 : 5'd0;
        end
    endfunction

    // Op and count of each sequencer header
    function [7:0] packet_fields;
        input [2:0] kind;
        begin
            case (kind)
                PACKET_SUMS:   packet_fields = {4'd1, 4'd6};
                PACKET_FIR_I:  packet_fields = {4'd2, FIR_WORDS[3:0] - 4'd1};
                PACKET_FIR_Q:  packet_fields = {4'd2, FIR_WORDS[3:0] - 4'd1};
                PACKET_WHITEN: packet_fields = {4'd2, 4'd3};
                default:       packet_fields = {4'd3, 4'd0};
            endcase
        end
    endfunction

    // Data words of each sequencer packet
    function [4:0] packet_data;
        input [2:0] kind;
        begin
            case (kind)
                PACKET_FIR_I:  packet_data = FIR_WORDS;
                PACKET_FIR_Q:  packet_data = FIR_WORDS;
                PACKET_WHITEN: packet_data = 5'd4;
                default:       packet_data = 5'd0;
            endcase
        end
    endfunction

    // Lane ops
    function op_ok;
        input [31:0] word;
        begin
            op_ok = (word[31:28] == 4'd1) || (word[31:28] == 4'd2) || (word[31:28] == 4'd3);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer words still to load
    // ------------------------------------------------------------------------

    wire [7:0]  fields = packet_fields(packet);
    wire [36:0] head   = seq_queue[37*seq_read_slot +: 37];
    wire [36:0] second = seq_queue[37*!seq_read_slot +: 37];

    // Words of the current packet in the request register and still to come
    wire [4:0] request_words = !request_valid ? 5'd0 :
                               (word_index == 3'd0) ? 5'd1 + packet_data(packet) :
                               packet_data(packet) + 5'd1 - {2'd0, word_index};

    wire [4:0] seq_words = request_words + {3'd0, seq_count};

    wire request_header = request_valid & (word_index == 3'd0);

    // Order of the sequencer's own registers
    wire order_request =
        (!request_header | ((request_data[31:28] == fields[7:4])
                            & (request_data[23:20] == fields[3:0])
                            & (request_data[26:24] == request_lane)
                            & (request_last == ((packet == PACKET_SUMS) | (packet == PACKET_COMMIT)))))
        & (!request_valid | request_header
           | (((packet == PACKET_FIR_I) | (packet == PACKET_FIR_Q) | (packet == PACKET_WHITEN))
              & ({2'd0, word_index} <= packet_data(packet))
              & (request_last == ({2'd0, word_index} == packet_data(packet)))));

    wire order_state =
        ((seq_state == STATE_MEASURE) ? (packet == PACKET_SUMS) :
         (seq_state == STATE_BURST)   ? ((packet != PACKET_SUMS) & (packet <= PACKET_COMMIT)) :
         (seq_state == STATE_IDLE)    ? (!request_valid & (seq_count == 2'd0) & !seq_busy) : 1'b0)
        & (!((seq_state == STATE_MEASURE) & (cordic_pulse | cordic_running | cordic_finished))
           | (!request_valid & (seq_count == 2'd0) & !seq_busy))
        & (!seq_busy | (seq_lane == request_lane))
        & ((seq_count == 2'd0) | (head[34:32] == request_lane))
        & ((seq_count != 2'd2) | (second[34:32] == request_lane))
        & (seq_count != 2'd3);

    // Packet not yet started by top_mgmt: its header leads
    wire order_waiting = seq_busy | (seq_count == 2'd0)
        | ((head[31:28] == fields[7:4]) & (head[23:20] == fields[3:0])
           & (seq_words == 5'd1 + packet_data(packet)) & !seq_sending);

    // Packet started: the rest are data words, the last one marked
    wire order_sending = !seq_busy
        | ((seq_sending == (seq_words != 5'd0))
           & ((seq_count == 2'd0) | (head[35] == ((seq_count == 2'd1) & (request_words == 5'd0))))
           & ((seq_count != 2'd2) | (second[35] == (request_words == 5'd0)))
           & (!request_valid | (word_index != 3'd0)));

    assign check_order = !(order_request & order_state & order_waiting & order_sending);

    // ------------------------------------------------------------------------
    // Per link
    // ------------------------------------------------------------------------

    wire host_on_link = (host_state == HOST_FORWARD) | (host_state == HOST_RESPONSE);
    wire [2:0] host_lane = host_header[26:24];

    // The forwarded header is a lane request with op 1 to 3
    wire host_good = !(host_on_link | ((host_state == HOST_WAIT) & host_forward))
                   | (op_ok(host_header) & !host_header[27] & (host_forward | (host_state == HOST_WAIT)));

    genvar link;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            localparam [2:0] LANE = link;

            wire [31:0] word       = cfg_data[32*link +: 32];
            wire        valid      = cfg_valid[link];
            wire [1:0]  lane_phase = phase[2*link +: 2];
            wire [4:0]  lane_owed  = owed[5*link +: 5];
            wire [4:0]  lane_words = words[5*link +: 5];
            wire        in_flight  = rsp_valid_q[link];
            wire [31:0] answer     = rsp_data_q[32*link +: 32];

            wire host_owns = host_on_link & (host_lane == LANE);
            wire seq_owns  = seq_busy & (seq_lane == LANE);
            wire pending_header = valid & (lane_owed == 5'd0);

            // Nobody on the link: empty, no response
            wire unowned = host_owns | seq_owns
                         | (!valid & (lane_owed == 5'd0) & (lane_phase == PHASE_IDLE) & !in_flight);

            // Out of reset for a cycle before anything is sent
            wire settled = released[link] | ((host_state == HOST_IDLE) & (seq_count == 2'd0)
                                             & !seq_busy & !request_valid & !valid);

            // Host packet
            wire [4:0] host_left = (host_state == HOST_FORWARD) ? host_words : 5'd0;

            wire host_frame = !host_owns
                | (((host_state == HOST_FORWARD) & !host_header_sent)
                   ? (!valid & (lane_owed == 5'd0) & (lane_phase == PHASE_IDLE)
                      & (host_words == data_words(host_header)))
                   : (((host_state != HOST_FORWARD) | ((host_words != 5'd0) & (lane_phase == PHASE_IDLE)))
                      & (pending_header
                         ? ((word[31:20] == host_header[31:20]) & (data_words(host_header) == host_left))
                         : (lane_owed == host_left + {4'd0, valid}))));

            // Sequencer packet
            wire seq_frame = !seq_owns
                | ((pending_header
                    ? ((word[31:28] == fields[7:4]) & (word[23:20] == fields[3:0])
                       & (data_words(word) == seq_words))
                    : (lane_owed == seq_words + {4'd0, valid}))
                   & ((lane_phase == PHASE_IDLE) | ((seq_words == 5'd0) & !valid & (lane_owed == 5'd0))));

            wire complete = !valid & (lane_owed == 5'd0)
                          & (host_owns ? (host_state == HOST_RESPONSE) : (seq_words == 5'd0));

            // Response count
            // The owner's count must match the model's once the word in
            // rsp_data_q, which the model has already taken, is counted.
            wire       done     = host_owns ? host_rsp_done : seq_rsp_done;
            wire       expect   = host_owns ? host_rsp_header : seq_rsp_header;
            wire [4:0] left     = host_owns ? host_rsp_remaining : seq_rsp_remaining;
            wire       done_now = in_flight ? (expect ? (tail(answer) == 5'd0) : (left == 5'd1)) : done;
            wire       exp_now  = in_flight ? done_now : expect;
            wire [4:0] left_now = in_flight ? (expect ? tail(answer) : left - 5'd1) : left;

            wire answer_count = !(host_owns | seq_owns)
                | ((!in_flight | !done)
                   & (done_now ? (lane_phase == PHASE_IDLE)
                      : (exp_now ? ((lane_phase == PHASE_OWED) | ((lane_phase == PHASE_IDLE) & !complete))
                                 : ((lane_phase == PHASE_WORDS) & (lane_words == left_now) & (left_now != 5'd0))))
                   & ((lane_phase == PHASE_IDLE) | complete)
                   & (!done | complete));

            assign check_unowned[link] = !(unowned & settled & !(host_owns & seq_owns));
            assign check_host[link]    = !(host_frame & host_good);
            assign check_seq[link]     = !seq_frame;
            assign check_answer[link]  = !answer_count;
        end
    endgenerate

endmodule
