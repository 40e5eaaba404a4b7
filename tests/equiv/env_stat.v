// ============================================================================
// env_stat.v
// Equivalence environment of lane_stat
// ============================================================================

// clk_half, half_rst_n and half_phase are free here. Only lane_clk ties them
// to clk_core, so a difference found at this level is checked again in
// the lane.
module equiv_env_stat #(
    parameter PRIME = 0
) (
    input  wire        core_rst_request_n,
    input  wire        clk_half,
    input  wire        half_rst_n,
    input  wire        half_phase,
    input  wire [7:0]  raw_i,
    input  wire [15:0] raw_q,
    input  wire        raw_valid,
    input  wire [9:0]  fir_i,
    input  wire [9:0]  fir_q,
    input  wire [1:0]  window_code,
    output wire        trigger,
    output wire        env_core_rst_n
);

    // One step is half a clk_core period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    // Guided trace
    // With PRIME set, the reset is released after 16 cycles, every sample is
    // a non-zero count, window_code is 0, the clk_half inputs come from a
    // divider as lane_clk makes them, and raw_valid is high except in the
    // eight cycles from cycle PRIME on, where the solver sets it. The
    // search is then short enough for a trace of some 300 steps.
    reg [7:0] count;
    reg [8:0] cycles;
    reg       divider;

    always @(posedge clk) begin
        count   <= count + 8'd1;
        divider <= !divider;
        if (cycles != 9'd511)
            cycles <= cycles + 9'd1;
    end

    wire       primed = (PRIME != 0);
    wire       window = (cycles >= PRIME) & (cycles < PRIME + 8);
    wire [7:0] sample = count | 8'h01;
    wire       valid  = primed ? (!window | raw_valid) : raw_valid;

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (primed | core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    miter m (
        .in_clk         (clk),
        .in_rst_n       (env_core_rst_n),
        .in_clk_half    (primed ? divider : clk_half),
        .in_half_rst_n  (primed ? env_core_rst_n : half_rst_n),
        .in_half_phase  (primed ? divider : half_phase),
        .in_raw_i       (primed ? sample : raw_i),
        .in_raw_q       (primed ? {2{sample}} : raw_q),
        .in_raw_valid   (valid),
        .in_fir_i       (primed ? 10'd0 : fir_i),
        .in_fir_q       (primed ? 10'd0 : fir_q),
        .in_window_code (primed ? 2'd0 : window_code),
        .trigger        (trigger)
    );

endmodule
