// ============================================================================
// env_carry.v
// top_cordic miter with the gold side's carry check
// ============================================================================

// Without PRIME the core reset and the test enable are free in every step,
// as are the other inputs, which covers function mode, test mode and a
// high scan_en in one run.
module equiv_env_carry #(
    parameter PRIME = 0
) (
    input  wire        core_rst_request_n,
    input  wire        test_enable,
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

    localparam [4:0] SPLIT  = 5'd7;
    localparam [4:0] CHECK  = 5'd8;
    localparam [4:0] ROOT   = 5'd9;
    localparam [4:0] DIVIDE = 5'd10;
    localparam [4:0] HALF   = 5'd11;

    // One step is half a clk_core period
    reg clk;

    always @($global_clock)
        clk <= !clk;

    // Guided trace
    // With PRIME set, the core reset is released after 16 cycles, the test
    // enable is 0, start rises on cycle PRIME alone, and the sums and
    // settings hold the values of one estimate that is not rejected. With
    // the sums free, bmc3 had not solved the step of the weights after 14
    // minutes.
    reg  [8:0] cycles;

    always @(posedge clk)
        if (cycles != 9'd511)
            cycles <= cycles + 9'd1;

    wire        primed     = (PRIME != 0);
    wire        run_start  = primed ? (cycles == PRIME) : start;
    wire [39:0] run_ii     = primed ? 40'hc0000000 : sum_ii;
    wire [39:0] run_qq     = primed ? 40'h80000000 : sum_qq;
    wire [39:0] run_iq     = primed ? 40'h10000000 : sum_iq;
    wire [1:0]  run_code   = primed ? 2'd0         : code;
    wire [9:0]  run_target = primed ? 10'd512      : target;
    wire [31:0] run_floor  = primed ? 32'd0        : eig_floor;

    equiv_reset_hold u_core_hold (
        .clk       (clk),
        .request_n (1'b1),
        .again     (1'b0),
        .rst_n     (env_core_rst_n)
    );

    wire differs;

    miter m (
        .in_clk         (clk),
        .in_rst_n       (primed ? env_core_rst_n : core_rst_request_n),
        .in_test_enable (!primed & test_enable),
        .in_start       (run_start),
        .in_sum_ii      (run_ii),
        .in_sum_qq      (run_qq),
        .in_sum_iq      (run_iq),
        .in_code        (run_code),
        .in_target      (run_target),
        .in_eig_floor   (run_floor),
        .trigger        (differs)
    );

    // Probes of the gold side
    wire [4:0] probe_state;
    wire [5:0] probe_count;
    wire       probe_y_carry;

    // SPLIT sets y_carry to 0 at count 0 and nothing writes it again until
    // HALF's count 1. The check is proven with the miter and adds no
    // assumption, but signal correspondence needs it to tie the two sides'
    // y_carry, which part only where this fact fails.
    wire       carry_window = ((probe_state == SPLIT) & (probe_count == 6'd1))
                              | (probe_state == CHECK) | (probe_state == ROOT)
                              | (probe_state == DIVIDE) | (probe_state == HALF);

    // Checks
    wire       check_carry_clear = carry_window & probe_y_carry;

    assign trigger = differs | check_carry_clear;

endmodule
