module coho_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        cap_start,
    output wire        cap_done,
    output wire        cap_fail,
    output wire        cap_armed,
    output wire        arm,
    input  wire        fe_reset_core,
    input  wire        fifo_valid,
    input  wire [16:0] fifo_data,
    output wire        fifo_pop,
    output wire        smp0_men,
    output wire        smp0_wen,
    output wire        smp0_ren,
    output wire [8:0]  smp0_addr,
    output wire [31:0] smp0_wdata,
    output wire [31:0] smp0_bm,
    output wire        smp1_men,
    output wire        smp1_wen,
    output wire        smp1_ren,
    output wire [8:0]  smp1_addr,
    output wire [31:0] smp1_wdata,
    output wire [31:0] smp1_bm
);

    localparam IDLE = 2'd0;
    localparam ARMING = 2'd1;
    localparam SEEK = 2'd2;
    localparam STORE = 2'd3;

    reg  [1:0]  state_q;
    reg  [4:0]  holdoff_q;
    reg         arm_q;
    reg         reset_seen_q;
    reg  [10:0] sample_q;
    reg  [15:0] even_q;
    reg         done_q;
    reg         fail_q;
    reg  [1:0]  men_q;
    reg  [8:0]  addr_q;
    reg  [31:0] wdata_q;

    wire        active;
    wire        take;
    wire        opening;
    wire        storing;
    wire        fe_reset_rise;
    wire        write;
    wire        last;

    assign active = (state_q != IDLE);
    assign take = fifo_valid & active;
    assign opening = take & (state_q != STORE) & fifo_data[16];
    assign storing = (take & (state_q == STORE)) | opening;
    assign fe_reset_rise = fe_reset_core & ~reset_seen_q;
    assign write = storing & sample_q[0];
    assign last = write & (sample_q == 11'd2047);

    // fe reset edge
    // The flag is refreshed in every clocked cycle, and the clock runs before cap_start, so a reset that began
    // while the group was gated off is not taken for a new one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen_q <= 1'b0;
        end else begin
            reset_seen_q <= fe_reset_core;
        end
    end

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            holdoff_q <= 5'd0;
            arm_q <= 1'b0;
            sample_q <= 11'd0;
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
            if (state_q == IDLE) begin
                if (cap_start) begin
                    state_q <= ARMING;
                    holdoff_q <= 5'd0;
                    sample_q <= 11'd0;
                end
            end else if (fe_reset_rise) begin
                state_q <= IDLE;
                arm_q <= 1'b0;
                fail_q <= 1'b1;
            end else begin
                // arm stays low for 32 cycles, so the front end sees it fall between two captures
                if (state_q == ARMING) begin
                    holdoff_q <= holdoff_q + 5'd1;
                    if (holdoff_q == 5'd31) begin
                        state_q <= SEEK;
                        arm_q <= 1'b1;
                    end
                end
                if (opening) begin
                    state_q <= STORE;
                end
                if (storing) begin
                    sample_q <= sample_q + 11'd1;
                end
                if (last) begin
                    state_q <= IDLE;
                    arm_q <= 1'b0;
                    done_q <= 1'b1;
                end
            end
        end
    end

    // pair assembly
    always @(posedge clk) begin
        if (storing & ~sample_q[0]) begin
            even_q <= fifo_data[15:0];
        end
    end

    // bank write request
    // sample s of the record goes to bank s[9], word {s[10], s[8:1]}
    always @(posedge clk) begin
        if (clear) begin
            men_q <= 2'b00;
            addr_q <= 9'd0;
            wdata_q <= 32'd0;
        end else if (write & ~fe_reset_rise) begin
            men_q <= {sample_q[9], ~sample_q[9]};
            addr_q <= {sample_q[10], sample_q[8:1]};
            wdata_q <= {fifo_data[15:0], even_q};
        end else begin
            men_q <= 2'b00;
            addr_q <= 9'd0;
            wdata_q <= 32'd0;
        end
    end

    assign fifo_pop = take;
    assign cap_done = done_q;
    assign cap_fail = fail_q;
    assign cap_armed = active;
    assign arm = arm_q;

    assign smp0_men = men_q[0];
    assign smp0_wen = men_q[0];
    assign smp0_ren = 1'b0;
    assign smp0_addr = addr_q;
    assign smp0_wdata = wdata_q;
    assign smp0_bm = {32{men_q[0]}};
    assign smp1_men = men_q[1];
    assign smp1_wen = men_q[1];
    assign smp1_ren = 1'b0;
    assign smp1_addr = addr_q;
    assign smp1_wdata = wdata_q;
    assign smp1_bm = {32{men_q[1]}};

endmodule
