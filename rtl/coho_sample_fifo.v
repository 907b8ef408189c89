module coho_sample_fifo (
    input  wire        clk_fe,
    input  wire        gclk_fe,
    input  wire        rst_fe_n,
    input  wire        fifo_wr,
    input  wire [16:0] fifo_wdata,
    output wire [3:0]  fifo_level,
    output wire        core_reset_fe,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        fifo_pop,
    output wire        fifo_valid,
    output wire [16:0] fifo_data,
    output wire        fe_reset_core
);

    reg  [16:0] storage_q [0:7];

    reg  [3:0]  wptr_bin_q;
    reg  [3:0]  wptr_gray_q;
    reg  [3:0]  rptr_gray_fe_q;
    wire [3:0]  rptr_gray_sync;
    wire [3:0]  rptr_bin_fe;
    wire [3:0]  wptr_bin_next;

    reg  [3:0]  rptr_bin_q;
    reg  [3:0]  rptr_gray_q;
    reg  [3:0]  wptr_gray_core_q;
    wire [3:0]  wptr_gray_sync;
    wire [3:0]  rptr_bin_next;
    wire        pop;

    // foreign resets, synchronized at assertion and release
    // Each flag reads "in reset" while its own side is in reset, so that a side released first waits for the
    // other side's release to cross instead of seeing it free for two edges.
    coho_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_core_reset_sync (
        .clk(clk_fe),
        .rst_n(rst_fe_n),
        .d(~rst_core_n),
        .q(core_reset_fe)
    );

    coho_sync #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_fe_reset_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(~rst_fe_n),
        .q(fe_reset_core)
    );

    // storage
    always @(posedge gclk_fe) begin
        if (fifo_wr) begin
            storage_q[wptr_bin_q[2:0]] <= fifo_wdata;
        end
    end

    // write pointer
    assign wptr_bin_next = wptr_bin_q + 4'd1;

    always @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            wptr_bin_q <= 4'd0;
            wptr_gray_q <= 4'd0;
        end else if (core_reset_fe) begin
            wptr_bin_q <= 4'd0;
            wptr_gray_q <= 4'd0;
        end else if (fifo_wr) begin
            wptr_bin_q <= wptr_bin_next;
            wptr_gray_q <= wptr_bin_next ^ (wptr_bin_next >> 1);
        end
    end

    // read pointer into clk_fe
    // A reset of the other side moves its pointer in several bits at once. The extra stage lets the reset flag,
    // which has two stages, arrive no later than that pointer, and the side is held clear while the flag is high.
    coho_sync #(
        .WIDTH(4)
    ) u_rptr_sync (
        .clk(clk_fe),
        .rst_n(rst_fe_n),
        .d(rptr_gray_q),
        .q(rptr_gray_sync)
    );

    always @(posedge clk_fe or negedge rst_fe_n) begin
        if (!rst_fe_n) begin
            rptr_gray_fe_q <= 4'd0;
        end else if (core_reset_fe) begin
            rptr_gray_fe_q <= 4'd0;
        end else begin
            rptr_gray_fe_q <= rptr_gray_sync;
        end
    end

    assign rptr_bin_fe[3] = rptr_gray_fe_q[3];
    assign rptr_bin_fe[2] = rptr_bin_fe[3] ^ rptr_gray_fe_q[2];
    assign rptr_bin_fe[1] = rptr_bin_fe[2] ^ rptr_gray_fe_q[1];
    assign rptr_bin_fe[0] = rptr_bin_fe[1] ^ rptr_gray_fe_q[0];

    assign fifo_level = wptr_bin_q - rptr_bin_fe;

    // write pointer into clk_core
    coho_sync #(
        .WIDTH(4)
    ) u_wptr_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(wptr_gray_q),
        .q(wptr_gray_sync)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            wptr_gray_core_q <= 4'd0;
        end else if (fe_reset_core) begin
            wptr_gray_core_q <= 4'd0;
        end else begin
            wptr_gray_core_q <= wptr_gray_sync;
        end
    end

    // read side
    assign fifo_valid = (wptr_gray_core_q != rptr_gray_q) & ~fe_reset_core;
    assign fifo_data = storage_q[rptr_bin_q[2:0]];
    assign pop = fifo_pop & fifo_valid;
    assign rptr_bin_next = rptr_bin_q + 4'd1;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rptr_bin_q <= 4'd0;
            rptr_gray_q <= 4'd0;
        end else if (fe_reset_core) begin
            rptr_bin_q <= 4'd0;
            rptr_gray_q <= 4'd0;
        end else if (pop) begin
            rptr_bin_q <= rptr_bin_next;
            rptr_gray_q <= rptr_bin_next ^ (rptr_bin_next >> 1);
        end
    end

endmodule
