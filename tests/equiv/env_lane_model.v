// ============================================================================
// env_lane_model.v
// Link protocol of one lane, as the top relies on it
// ============================================================================

// The top's runs draw cfg_ready and rsp_valid from this model, and the
// lane's runs hold lane_cfg to it, with rsp_ready high as rxfe_top ties it.
module equiv_lane_model (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_valid,
    input  wire        cfg_ready,
    input  wire [31:0] cfg_data,
    input  wire        rsp_valid,
    input  wire [31:0] rsp_data,
    output wire        header,
    output wire        idle,
    output reg         released,
    output reg  [1:0]  phase,
    output reg  [4:0]  owed,
    output reg  [4:0]  words
);

    localparam [1:0] PHASE_IDLE  = 2'd0;
    localparam [1:0] PHASE_OWED  = 2'd1;
    localparam [1:0] PHASE_WORDS = 2'd2;

    // Response length, decoded as top_mgmt does
    wire [4:0] tail = ((rsp_data[30:28] == 3'd1) && (rsp_data[9:8] == 2'd0))
                    ? {1'b0, rsp_data[23:20]} + 5'd1 : 5'd0;

    wire take = cfg_valid & cfg_ready;

    // Packet, then its response
    // A write header (op 2) brings count + 1 data words and any other header
    // none. The response is a header word and the words its tail gives.
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            owed  <= 5'd0;
            words <= 5'd0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (take) begin
                        if (owed != 5'd0) begin
                            owed <= owed - 5'd1;
                            if (owed == 5'd1)
                                phase <= PHASE_OWED;
                        end else if (cfg_data[31:28] == 4'd2) begin
                            owed <= {1'b0, cfg_data[23:20]} + 5'd1;
                        end else begin
                            phase <= PHASE_OWED;
                        end
                    end
                end
                PHASE_OWED: begin
                    if (rsp_valid) begin
                        words <= tail;
                        phase <= (tail == 5'd0) ? PHASE_IDLE : PHASE_WORDS;
                    end
                end
                default: begin
                    if (rsp_valid) begin
                        words <= words - 5'd1;
                        if (words == 5'd1)
                            phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // lane_cfg raises cfg_ready one edge after it leaves reset
    always @(posedge clk)
        released <= rst_n;

    // Next word a header, no response owed
    assign header = (owed == 5'd0);
    assign idle   = (phase == PHASE_IDLE);

endmodule
