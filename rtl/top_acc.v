// ============================================================================
// top_acc.v
// Lag-product accumulator over two SRAM banks
// ============================================================================

module top_acc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire [28:0] stat_prod,
    input  wire [4:0]  stat_lag,
    input  wire        stat_first,
    input  wire        stat_bank,
    input  wire        stat_toggle,
    input  wire        seq_ren,
    input  wire [4:0]  seq_raddr,
    output wire [39:0] seq_rdata,
    output reg         window_end,
    output reg         done_bank
);

    // ========================================================================
    // Statistic port capture
    // ========================================================================

    reg [28:0] prod_in;
    reg [4:0]  lag_in;
    reg        first_in;
    reg        bank_in;
    reg        toggle_in;
    reg        toggle_seen;

    // toggle_seen follows the port through reset, so no product is seen at
    // reset release whatever reset value the lane gives stat_toggle.
    always @(posedge clk) begin
        prod_in     <= stat_prod;
        lag_in      <= stat_lag;
        first_in    <= stat_first;
        bank_in     <= stat_bank;
        toggle_in   <= stat_toggle;
        toggle_seen <= toggle_in;
    end

    wire new_product = toggle_in ^ toggle_seen;

    // ========================================================================
    // Window end
    // ========================================================================

    reg active_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
            window_end  <= 1'b0;
            done_bank   <= 1'b0;
        end else begin
            window_end <= new_product && (bank_in != active_bank);
            if (new_product) begin
                active_bank <= bank_in;
            end
            if (new_product && (bank_in != active_bank)) begin
                done_bank <= active_bank;
            end
        end
    end

    // ========================================================================
    // SRAM banks
    // ========================================================================

    // The bank being accumulated belongs to the accumulator, the other one
    // to the sequencer.
    wire        ren_a   = bank_in ? seq_ren   : new_product;
    wire [4:0]  raddr_a = bank_in ? seq_raddr : lag_in;
    wire        ren_b   = bank_in ? new_product : seq_ren;
    wire [4:0]  raddr_b = bank_in ? lag_in      : seq_raddr;
    wire [39:0] rdata_a;
    wire [39:0] rdata_b;

    reg         write_valid;
    reg  [4:0]  write_lag;
    reg         write_bank;
    wire [39:0] write_sum;

    rxfe_ram_32x46 u_ram_a (
        .clk         (clk),
        .ren         (ren_a),
        .raddr       (raddr_a),
        .rdata       (rdata_a),
        .wen         (write_valid && !write_bank),
        .waddr       (write_lag),
        .wdata       (write_sum),
        .test_enable (test_enable)
    );

    rxfe_ram_32x46 u_ram_b (
        .clk         (clk),
        .ren         (ren_b),
        .raddr       (raddr_b),
        .rdata       (rdata_b),
        .wen         (write_valid && write_bank),
        .waddr       (write_lag),
        .wdata       (write_sum),
        .test_enable (test_enable)
    );

    assign seq_rdata = done_bank ? rdata_b : rdata_a;

    // ========================================================================
    // Read and write cycles
    // ========================================================================

    reg        read_valid;
    reg [28:0] write_prod;
    reg        write_first;
    reg [39:0] write_old;
    reg        write_forward;
    reg [39:0] last_word;
    reg [4:0]  last_lag;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            read_valid  <= new_product;
            write_valid <= read_valid;
        end
    end

    // The port registers hold a product for two cycles, so the write cycle
    // takes it straight from them at the end of the read cycle.
    //
    // The read of the second product of a lag meets the write of the first on
    // one edge and returns X, so the last written word replaces the SRAM data
    // whenever it holds the same lag. Neither the bank nor a reset is needed
    // for last_*, because every window opens each lag with a first product,
    // which ignores the old word.
    always @(posedge clk) begin
        write_prod    <= prod_in;
        write_lag     <= lag_in;
        write_first   <= first_in;
        write_bank    <= bank_in;
        write_old     <= bank_in ? rdata_b : rdata_a;
        write_forward <= (last_lag == lag_in);
    end

    wire [39:0] old_word = write_forward ? last_word : write_old;

    assign write_sum = write_first ? {11'd0, write_prod} : old_word + {11'd0, write_prod};

    always @(posedge clk) begin
        if (write_valid) begin
            last_word <= write_sum;
            last_lag  <= write_lag;
        end
    end

endmodule
