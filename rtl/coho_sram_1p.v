module coho_sram_1p #(
    parameter WORDS = 512,
    parameter BITS = 32,
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 men,
    input  wire                 wen,
    input  wire                 ren,
    input  wire [ADDR_BITS-1:0] addr,
    input  wire [BITS-1:0]      wdata,
    input  wire [BITS-1:0]      bm,
    output reg  [BITS-1:0]      rdata
);

    wire [BITS-1:0] dout;
    wire            gclk_read;

    // macro by size; bist port tied off, delay select high as the datasheet asks
    generate
        if (WORDS == 512 && BITS == 32) begin : g_512x32
            RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1),
                .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
                .A_BIST_BM({BITS{1'b0}})
            );
        end else if (WORDS == 512 && BITS == 64) begin : g_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1),
                .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
                .A_BIST_BM({BITS{1'b0}})
            );
        end else if (WORDS == 256 && BITS == 64) begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1),
                .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
                .A_BIST_BM({BITS{1'b0}})
            );
        end else begin : g_64x64
            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(wdata), .A_DLY(1'b1),
                .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR({ADDR_BITS{1'b0}}), .A_BIST_DIN({BITS{1'b0}}),
                .A_BIST_BM({BITS{1'b0}})
            );
        end
    endgenerate

    // read register at the macro pins
    // The macro changes its outputs only on a read, so the register takes a clock only in the cycle after one.
    coho_clock_gate u_read_gate (
        .clk(clk),
        .rst_n(rst_n),
        .clear(1'b0),
        .enable(men & ren),
        .scan_en(scan_en),
        .gclk(gclk_read)
    );

    always @(posedge gclk_read) begin
        rdata <= dout;
    end

endmodule
