// ============================================================================
// env_est_facts.v
// Read-window invariants of top_est's two sides
// ============================================================================

// Each register equals its copy on the other side, except the three that
// an open gate loads on every edge, which are equal only where the RTL
// reads them. Output registers are compared as ports. The run proves these
// facts with the ports, so they are lemmas and constrain nothing.
module equiv_est_facts (
    input  wire [2:0]  gold_state,
    input  wire [4:0]  gold_count,
    input  wire        gold_start_q,
    input  wire        gold_valid_q,
    input  wire [39:0] gold_word_q,
    input  wire [39:0] gold_ymin,
    input  wire [39:0] gold_ymax,
    input  wire [39:0] gold_low_diff,
    input  wire [39:0] gold_high_diff,
    input  wire [40:0] gold_curve,
    input  wire        gold_negative,
    input  wire [41:0] gold_remainder,
    input  wire [5:0]  gold_quotient,
    input  wire        gold_flat,
    input  wire [2:0]  gate_state,
    input  wire [4:0]  gate_count,
    input  wire        gate_start_q,
    input  wire        gate_valid_q,
    input  wire [39:0] gate_word_q,
    input  wire [39:0] gate_ymin,
    input  wire [39:0] gate_ymax,
    input  wire [39:0] gate_low_diff,
    input  wire [39:0] gate_high_diff,
    input  wire [40:0] gate_curve,
    input  wire        gate_negative,
    input  wire [41:0] gate_remainder,
    input  wire [5:0]  gate_quotient,
    input  wire        gate_flat,
    output wire        check_control,
    output wire        check_data,
    output wire        check_word_q,
    output wire        check_high_diff,
    output wire        check_remainder
);

    localparam [2:0] CURVE  = 3'd3;
    localparam [2:0] DIVIDE = 3'd4;

    // Registers equal on both sides
    assign check_control = (gold_state != gate_state) | (gold_count != gate_count)
                         | (gold_start_q != gate_start_q) | (gold_valid_q != gate_valid_q);

    assign check_data = (gold_ymin != gate_ymin) | (gold_ymax != gate_ymax)
                      | (gold_low_diff != gate_low_diff) | (gold_curve != gate_curve)
                      | (gold_negative != gate_negative) | (gold_quotient != gate_quotient)
                      | (gold_flat != gate_flat);

    // Registers loaded on every edge, within their read windows
    assign check_word_q    = gold_valid_q & (gold_word_q != gate_word_q);
    assign check_high_diff = (gold_state == CURVE) & (gold_high_diff != gate_high_diff);
    assign check_remainder = (gold_state == DIVIDE) & (gold_remainder != gate_remainder);

endmodule
