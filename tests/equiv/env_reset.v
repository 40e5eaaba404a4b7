// ============================================================================
// env_reset.v
// Reset asserted from the start for a minimum of cycles
// ============================================================================

// The solver picks the release, no earlier than CYCLES cycles after the
// first edge. A later reset, again of at least CYCLES cycles, is taken only
// while again is high.
module equiv_reset_hold #(
    parameter CYCLES = 16
) (
    input  wire clk,
    input  wire request_n,
    input  wire again,
    output reg  rst_n
);

    reg [4:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (count != CYCLES)
                count <= count + 5'd1;
            else if (request_n)
                rst_n <= 1'b1;
        end else if (again && !request_n) begin
            rst_n <= 1'b0;
            count <= 5'd0;
        end
    end

endmodule
