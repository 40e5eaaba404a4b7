// ============================================================================
// env_mgmt.v
// Equivalence environment of top_mgmt
// ============================================================================

module equiv_env_mgmt (
    input  wire            core_rst_request_n,
    input  wire [31:0]     mgmt_in_data,
    input  wire            mgmt_in_valid,
    input  wire            mgmt_out_ready,
    input  wire [7:0]      cfg_ready,
    input  wire [8*32-1:0] rsp_data,
    input  wire [7:0]      rsp_valid,
    input  wire            seq_req_valid,
    input  wire [31:0]     seq_req_data,
    input  wire [2:0]      seq_req_lane,
    input  wire            seq_req_last,
    input  wire            seq_req_hold,
    input  wire [31:0]     reg_rdata,
    output wire            trigger,
    output wire            env_core_rst_n
);

    // One step is half a clk_core period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    miter m (
        .in_clk            (clk),
        .in_rst_n          (env_core_rst_n),
        .in_mgmt_in_data   (mgmt_in_data),
        .in_mgmt_in_valid  (mgmt_in_valid),
        .in_mgmt_out_ready (mgmt_out_ready),
        .in_cfg_ready      (cfg_ready),
        .in_rsp_data       (rsp_data),
        .in_rsp_valid      (rsp_valid),
        .in_seq_req_valid  (seq_req_valid),
        .in_seq_req_data   (seq_req_data),
        .in_seq_req_lane   (seq_req_lane),
        .in_seq_req_last   (seq_req_last),
        .in_seq_req_hold   (seq_req_hold),
        .in_reg_rdata      (reg_rdata),
        .trigger           (trigger)
    );

endmodule
