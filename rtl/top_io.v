// ============================================================================
// top_io.v
// Clock root, reset tree, equalizer retiming and slip votes
// ============================================================================

module top_io (
    input  wire            clk_core,
    input  wire            scan_clk,
    input  wire            test_mode,
    input  wire            rst_core_n,
    output wire            clk,
    output wire            rst_n,
    output wire [7:0]      lane_rst_n,
    input  wire [8*40-1:0] lane_eq_data,
    input  wire [7:0]      lane_eq_valid,
    output reg  [8*40-1:0] eq_data,
    output reg  [7:0]      eq_valid,
    input  wire [7:0]      slip_vote,
    output reg  [7:0]      pair_vote
);

    // ========================================================================
    // Clock root
    // ========================================================================

    rxfe_clock_mux u_clock_mux (
        .clk0   (clk_core),
        .clk1   (scan_clk),
        .select (test_mode),
        .clk    (clk)
    );

    // ========================================================================
    // Core reset tree
    // ========================================================================

    wire reset_sync_n;

    rxfe_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (reset_sync_n)
    );

    reg       reset_stage1_n;
    reg [7:0] reset_lane_n;
    reg       reset_top2_n;
    reg       reset_top3_n;

    // Each branch has three stages after the synchronizer, so the lanes and
    // the top logic leave reset on the same clk_core edge. A lane sees stage
    // 1, its own stage-2 register and its internal input register, and the
    // top logic sees stage 1 and two top registers.
    always @(posedge clk) begin
        reset_stage1_n <= reset_sync_n;
        reset_lane_n   <= {8{reset_stage1_n}};
        reset_top2_n   <= reset_stage1_n;
        reset_top3_n   <= reset_top2_n;
    end

    assign lane_rst_n = reset_lane_n;

    // The stages are scan flops, so test_mode masks the last one as the lane
    // does behind its own register.
    assign rst_n = reset_top3_n | test_mode;

    // ========================================================================
    // Equalizer retiming
    // ========================================================================

    always @(posedge clk) begin
        eq_data <= lane_eq_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            eq_valid <= 8'd0;
        else
            eq_valid <= lane_eq_valid;
    end

    // ========================================================================
    // Slip votes
    // ========================================================================

    // Lanes 2c and 2c+1 see each other's vote one register later.
    always @(posedge clk) begin
        if (!rst_n)
            pair_vote <= 8'd0;
        else
            pair_vote <= {slip_vote[6], slip_vote[7], slip_vote[4], slip_vote[5],
                          slip_vote[2], slip_vote[3], slip_vote[0], slip_vote[1]};
    end

endmodule
