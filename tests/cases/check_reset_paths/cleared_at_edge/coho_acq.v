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

    reg        men_q;
    reg  [5:0] addr_q;
    reg        sync1_q;
    reg        sync2_q;
    reg        clear_q;
    reg        write_q;

    // reset synchronizer with a registered synchronous clear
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

    // the request's source and the request register, both cleared at an edge
    always @(posedge clk_core) begin
        if (clear_q) begin
            write_q <= 1'b0;
        end else begin
            write_q <= write;
        end
    end

    always @(posedge clk_core) begin
        if (clear_q) begin
            men_q <= 1'b0;
            addr_q <= 6'd0;
        end else begin
            men_q <= write_q;
            addr_q <= address;
        end
    end

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(clk_core), .A_MEN(men_q), .A_WEN(men_q), .A_REN(1'b0), .A_ADDR(addr_q), .A_DIN(data), .A_DLY(1'b1),
        .A_DOUT(rdata), .A_BM({64{1'b1}}), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(6'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
    );

endmodule
