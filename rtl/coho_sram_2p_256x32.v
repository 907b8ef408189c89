module coho_sram_2p_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        a_men,
    input  wire [7:0]  a_addr,
    output reg  [31:0] a_rdata,
    input  wire        b_men,
    input  wire [7:0]  b_addr,
    input  wire [31:0] b_wdata
);

    wire [31:0] a_dout;
    wire [31:0] b_dout;
    wire        gclk_read;

    // port a reads, port b writes
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(a_men), .A_WEN(1'b0), .A_REN(a_men), .A_ADDR(a_addr), .A_DIN(32'd0), .A_DLY(1'b1),
        .A_DOUT(a_dout), .A_BM(32'd0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM(32'd0),
        .B_CLK(clk), .B_MEN(b_men), .B_WEN(b_men), .B_REN(1'b0), .B_ADDR(b_addr), .B_DIN(b_wdata), .B_DLY(1'b1),
        .B_DOUT(b_dout), .B_BM(32'hffffffff), .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0), .B_BIST_ADDR(8'd0), .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
    );

    // read register at the macro pins
    // Port a changes its outputs only on a read, so the register takes a clock only in the cycle after one.
    coho_clock_gate u_read_gate (
        .clk(clk),
        .rst_n(rst_n),
        .clear(1'b0),
        .enable(a_men),
        .scan_en(scan_en),
        .gclk(gclk_read)
    );

    always @(posedge gclk_read) begin
        a_rdata <= a_dout;
    end

endmodule
