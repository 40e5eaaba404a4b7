// ============================================================================
// env_reset.v
// Reset asserted from the start for at least 16 cycles
// ============================================================================

// The solver picks the release, no earlier than 16 cycles after the first
// edge. A later reset, again of at least 16 cycles, is taken only while
// again is high.
module equiv_reset_hold (
    input  wire clk,
    input  wire request_n,
    input  wire again,
    output reg  rst_n
);

    reg [4:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (count != 5'd16)
                count <= count + 5'd1;
            else if (request_n)
                rst_n <= 1'b1;
        end else if (again && !request_n) begin
            rst_n <= 1'b0;
            count <= 5'd0;
        end
    end

endmodule
