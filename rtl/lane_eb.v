// ============================================================================
// lane_eb.v
// ADC elastic buffer with paired discards and reset hand-over
// ============================================================================

module lane_eb (
    input  wire        clk_adc,
    input  wire        adc_rst_n,
    input  wire [31:0] adc_data,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read_rst_n,
    input  wire        pair_vote,
    output reg         slip_vote,
    output reg  [31:0] eb_data,
    output reg         eb_valid,
    output wire [31:0] slips
);

    // ------------------------------------------------------------------------
    // Write side (clk_adc)
    // ------------------------------------------------------------------------

    reg  [31:0] adc_word;
    reg  [31:0] buffer [0:7];
    reg  [3:0]  write_count;
    reg  [3:0]  write_gray;
    reg         write_run;
    reg         write_cleared;
    reg         write_idle;
    wire        read_run_seen;

    wire [3:0] write_count_next = write_count + 4'd1;
    wire       write_enable     = write_run & adc_rst_n;

    always @(posedge clk_adc) begin
        adc_word <= adc_data;
    end

    always @(posedge clk_adc) begin
        if (write_enable)
            buffer[write_count[2:0]] <= adc_word;
    end

    // Reset hand-over. The pointer is held until the read side shows that it
    // is in reset, then cleared, and idle is shown one cycle after the clear.
    always @(posedge clk_adc) begin
        if (!adc_rst_n || !write_run) begin
            write_run <= 1'b0;
            if (!read_run_seen) begin
                write_count   <= 4'd0;
                write_gray    <= 4'd0;
                write_cleared <= 1'b1;
                write_idle    <= write_cleared;
            end else if (write_idle && adc_rst_n) begin
                write_run     <= 1'b1;
                write_cleared <= 1'b0;
                write_idle    <= 1'b0;
            end
        end else begin
            write_count <= write_count_next;
            write_gray  <= write_count_next ^ (write_count_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    reg        read_run;
    wire [3:0] write_gray_seen;
    wire       write_idle_seen;

    rxfe_sync #(.WIDTH(4)) u_sync_pointer (
        .clk (clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    rxfe_sync #(.WIDTH(1)) u_sync_idle (
        .clk (clk),
        .d   (write_idle),
        .q   (write_idle_seen)
    );

    rxfe_sync #(.WIDTH(1)) u_sync_run (
        .clk (clk_adc),
        .d   (read_run),
        .q   (read_run_seen)
    );

    // ------------------------------------------------------------------------
    // Fill
    // ------------------------------------------------------------------------

    wire [3:0] write_seen;

    assign write_seen[3] = write_gray_seen[3];
    assign write_seen[2] = write_seen[3] ^ write_gray_seen[2];
    assign write_seen[1] = write_seen[2] ^ write_gray_seen[1];
    assign write_seen[0] = write_seen[1] ^ write_gray_seen[0];

    reg  [3:0] read_count;
    reg  [3:0] word_count;
    reg        reading;

    wire [3:0] fill       = write_seen - read_count;
    wire       fill_empty = (fill == 4'd0);
    wire       fill_two   = (fill >= 4'd2);
    wire       fill_three = (fill >= 4'd3);

    // ------------------------------------------------------------------------
    // Read rules
    // ------------------------------------------------------------------------

    reg pair_vote_q;

    always @(posedge clk) begin
        if (!rst_n)
            pair_vote_q <= 1'b0;
        else
            pair_vote_q <= pair_vote;
    end

    wire active   = read_rst_n & read_run & (reading | fill_two);
    wire consume  = active & ~fill_empty;
    wire discard  = consume & (word_count == 4'd0) & (slip_vote | pair_vote_q);
    wire skip_two = discard & fill_two;

    // A discard at a fill of 1 drops the word and shows no valid, so the pair
    // still loses the same word number.
    wire [2:0] read_address = read_count[2:0] + {2'd0, skip_two};
    wire [3:0] read_step    = {2'd0, skip_two, ~skip_two};
    wire       show_word    = consume & ~(discard & ~fill_two);

    always @(posedge clk) begin
        if (show_word)
            eb_data <= buffer[read_address];
    end

    always @(posedge clk) begin
        if (!read_rst_n) begin
            read_run   <= 1'b0;
            reading    <= 1'b0;
            read_count <= 4'd0;
            word_count <= 4'd0;
            eb_valid   <= 1'b0;
            slip_vote  <= 1'b0;
        end else if (!read_run) begin
            // Waiting for a zero pointer as well as idle keeps a pointer bit
            // that resolves late in its synchronizer from giving a false fill.
            eb_valid <= 1'b0;
            if (write_idle_seen && write_gray_seen == 4'd0)
                read_run <= 1'b1;
        end else begin
            eb_valid <= show_word;
            if (active)
                reading <= 1'b1;
            if (consume) begin
                read_count <= read_count + read_step;
                word_count <= word_count + read_step;
            end
            if (consume && word_count == 4'd5)
                slip_vote <= fill_three;
        end
    end

    // ------------------------------------------------------------------------
    // Slip counters
    // ------------------------------------------------------------------------

    reg [15:0] discards;
    reg [15:0] holds;

    always @(posedge clk) begin
        if (!rst_n) begin
            discards <= 16'd0;
            holds    <= 16'd0;
        end else begin
            if (discard && discards != 16'hffff)
                discards <= discards + 16'd1;
            if (read_rst_n && read_run && reading && fill_empty && holds != 16'hffff)
                holds <= holds + 16'd1;
        end
    end

    assign slips = {holds, discards};

endmodule
