// The same unit writes a memory that a command rewrites: the check lists the path and passes.
module coho_wipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        write,
    input  wire [5:0]  address,
    output reg         wen_q,
    output reg  [5:0]  addr_q
);

    reg write_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
        end else begin
            write_q <= write;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            wen_q <= 1'b0;
            addr_q <= 6'd0;
        end else begin
            wen_q <= write_q;
            addr_q <= address;
        end
    end

endmodule

module coho_acq (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        rst_fe_n,
    input  wire        rst_reg_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        write,
    input  wire [5:0]  address,
    input  wire [63:0] data,
    output wire [63:0] rdata
);

    reg        sync1_q;
    reg        sync2_q;
    reg        clear_q;
    wire       wen;
    wire [5:0] addr;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sync1_q <= 1'b0;
            sync2_q <= 1'b0;
        end else begin
            sync1_q <= 1'b1;
            sync2_q <= sync1_q;
        end
    end

    always @(posedge clk_core) begin
        clear_q <= ~sync2_q;
    end

    coho_wipe u_wipe (
        .clk(clk_core), .rst_n(sync2_q), .clear(clear_q), .write(write), .address(address), .wen_q(wen),
        .addr_q(addr)
    );

    RM_IHPSG13_1P_64x64_c2_bm_bist u_wrk0 (
        .A_CLK(clk_core), .A_MEN(wen), .A_WEN(wen), .A_REN(1'b0), .A_ADDR(addr), .A_DIN(data), .A_DLY(1'b1),
        .A_DOUT(rdata), .A_BM({64{1'b1}}), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(6'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
    );

endmodule
