module coho_fe_rx (
    input  wire        clk_fe,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [15:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        arm,
    input  wire        core_reset_fe,
    input  wire [3:0]  fifo_level,
    output wire        gclk_fe,
    output wire        fifo_wr,
    output wire [16:0] fifo_wdata
);

    wire       arm_sync;
    wire       accept;
    wire [4:0] pending;
    wire [7:0] sample_i;
    wire [7:0] sample_q;

    wire       ready_next;

    reg        armed_q;
    reg        ready_q;
    reg        take_q;
    reg        in_valid_q;
    reg        first_q;
    reg [15:0] in_data_q;

    // arm into clk_fe
    coho_sync #(
        .WIDTH(1)
    ) u_arm_sync (
        .clk(clk_fe),
        .rst_n(rst_n),
        .d(arm),
        .q(arm_sync)
    );

    coho_clock_gate u_fe_gate (
        .clk(clk_fe),
        .rst_n(rst_n),
        .clear(1'b0),
        .enable(arm_sync),
        .scan_en(scan_en),
        .gclk(gclk_fe)
    );

    // armed_q follows the gate's own enable stage, so it is high exactly for the edges that gclk_fe delivers
    always @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
        end else begin
            armed_q <= arm_sync;
        end
    end

    // ready
    // the count covers the sample held in the input register and the one taken at this edge, so ready falls
    // before the last free entry is promised
    assign accept = s_axis_tvalid & ready_q;
    assign pending = {1'b0, fifo_level} + {4'd0, in_valid_q} + {4'd0, accept};

    assign ready_next = ~core_reset_fe & (pending <= 5'd7);

    // take_q is ready_q and armed_q together, so that tvalid meets a single gate before its flop
    always @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            take_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
            take_q <= ready_next & arm_sync;
        end
    end

    // input register
    always @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= s_axis_tvalid & take_q;
        end
    end

    always @(posedge gclk_fe) begin
        in_data_q <= s_axis_tdata;
    end

    // first sample after arm
    always @(posedge clk_fe or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= 1'b1;
        end else if (!armed_q) begin
            first_q <= 1'b1;
        end else if (fifo_wr) begin
            first_q <= 1'b0;
        end
    end

    // saturation
    assign sample_i = (in_data_q[7:0] == 8'h80) ? 8'h81 : in_data_q[7:0];
    assign sample_q = (in_data_q[15:8] == 8'h80) ? 8'h81 : in_data_q[15:8];

    assign fifo_wr = in_valid_q & armed_q & ~core_reset_fe;
    assign fifo_wdata = {first_q, sample_q, sample_i};
    assign s_axis_tready = ready_q;

endmodule
