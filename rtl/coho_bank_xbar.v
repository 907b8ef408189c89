module coho_bank_xbar #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                clear,
    input  wire                src_lag,
    input  wire [7:0]          rd_sel,
    input  wire [127:0]        wrk_rd_data,
    input  wire [127:0]        lag_y,
    output wire [64*LANES-1:0] lane_in,
    input  wire [64*LANES-1:0] lane_out,
    input  wire [3:0]          wr_en,
    input  wire [7:0]          wr_sel,
    output reg  [127:0]        wrk_wr_data
);

    // read side: bank words, or the lag products in pass 0
    wire [127:0] source = src_lag ? lag_y : wrk_rd_data;

    genvar s;
    generate
        for (s = 0; s < 2 * LANES; s = s + 1) begin : g_read
            wire [1:0] pick = rd_sel[2*s+1:2*s];
            assign lane_in[32*s+31:32*s] = source[32*pick+:32];
        end
    endgenerate

    // write side, zero while a bank is not written
    wire [127:0] slot_word;

    generate
        if (LANES == 2) begin : g_two
            assign slot_word = lane_out;
        end else begin : g_one
            assign slot_word = {lane_out, lane_out};
        end
    endgenerate

    integer b;

    always @(posedge clk) begin
        if (clear) begin
            wrk_wr_data <= 128'd0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (wr_en[b]) begin
                    wrk_wr_data[32*b+:32] <= slot_word[32*wr_sel[2*b+:2]+:32];
                end else begin
                    wrk_wr_data[32*b+:32] <= 32'd0;
                end
            end
        end
    end

endmodule
