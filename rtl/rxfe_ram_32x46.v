// ============================================================================
// rxfe_ram_32x46.v
// Clock-gated 32 x 40 wrapper of fakeregfile_32x46
// ============================================================================

module rxfe_ram_32x46 (
    input  wire        clk,
    input  wire        ren,
    input  wire [4:0]  raddr,
    output wire [39:0] rdata,
    input  wire        wen,
    input  wire [4:0]  waddr,
    input  wire [39:0] wdata,
    input  wire        test_enable
);

    // Clock gates
    // The register file's Liberty view charges each clock pin on every edge,
    // read or not, so each port is clocked only in the cycles that use it.
    wire read_clk;
    wire write_clk;

    rxfe_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (ren),
        .test_enable (test_enable),
        .gclk        (read_clk)
    );

    rxfe_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (wen),
        .test_enable (test_enable),
        .gclk        (write_clk)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire [45:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    fakeregfile_32x46 u_mem (
        .rdata_out (read_word),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .wdata_in  ({6'd0, wdata}),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wmask_in  ({46{1'b1}}),
        .rclk      (read_clk),
        .wclk      (write_clk)
    );

    assign rdata = read_word[39:0];

endmodule
