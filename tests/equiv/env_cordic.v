// ============================================================================
// env_cordic.v
// top_cordic's done against its start
// ============================================================================

// The link runs let top_cordic raise done only while a run is under way,
// from a start to the done that ends it.
module equiv_cordic_run (
    input  wire clk,
    input  wire rst_n,
    input  wire start,
    input  wire done,
    output reg  running
);

    always @(posedge clk) begin
        if (!rst_n)
            running <= 1'b0;
        else if (start)
            running <= 1'b1;
        else if (done)
            running <= 1'b0;
    end

endmodule

module equiv_env_cordic (
    input  wire        core_rst_request_n,
    input  wire        start,
    input  wire [39:0] sum_ii,
    input  wire [39:0] sum_qq,
    input  wire [39:0] sum_iq,
    input  wire [1:0]  code,
    input  wire [9:0]  target,
    input  wire [31:0] eig_floor,
    output wire        trigger,
    output wire        env_core_rst_n
);

    // One step is half a clk_core period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    // The run checks safety alone, so a release after 2 cycles or more
    // covers the 16 of the interface specification.
    equiv_reset_hold #(.CYCLES(2)) u_core_hold (
        .clk       (clk),
        .request_n (core_rst_request_n),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    wire done;
    wire running;

    top_cordic u_cordic (
        .clk         (clk),
        .rst_n       (env_core_rst_n),
        .test_enable (1'b0),
        .start       (start),
        .sum_ii      (sum_ii),
        .sum_qq      (sum_qq),
        .sum_iq      (sum_iq),
        .code        (code),
        .target      (target),
        .eig_floor   (eig_floor),
        .done        (done),
        .reject      (),
        .clamp       (),
        .w11         (),
        .w12         (),
        .w21         (),
        .w22         ()
    );

    equiv_cordic_run u_run (
        .clk     (clk),
        .rst_n   (env_core_rst_n),
        .start   (start),
        .done    (done),
        .running (running)
    );

    // Checks
    wire check_done_unasked = done & !running;

    assign trigger = check_done_unasked;

endmodule
