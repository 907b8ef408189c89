`timescale 1ns/1ps

module coho_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 1'b0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // a bit that changes within the aperture before an edge settles either way, so it may be taken one edge late
    localparam real APERTURE = 1.5;

    reg [WIDTH-1:0] stage1_q;
    reg [WIDTH-1:0] stage2_q;
    reg [WIDTH-1:0] d_last;
    real changed [0:WIDTH-1];
    integer bit_index;
    integer change_index;

    initial begin
        d_last = {WIDTH{1'b0}};
        for (change_index = 0; change_index < WIDTH; change_index = change_index + 1) begin
            changed[change_index] = -100.0;
        end
    end

    always @(d) begin
        for (change_index = 0; change_index < WIDTH; change_index = change_index + 1) begin
            if (d[change_index] !== d_last[change_index]) begin
                changed[change_index] = $realtime;
            end
        end
        d_last = d;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= {WIDTH{RESET_VALUE}};
            stage2_q <= {WIDTH{RESET_VALUE}};
        end else begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                if ($realtime - changed[bit_index] < APERTURE && ($urandom % 2)) begin
                    stage1_q[bit_index] <= ~d[bit_index];
                end else begin
                    stage1_q[bit_index] <= d[bit_index];
                end
            end
            stage2_q <= stage1_q;
        end
    end

    assign q = stage2_q;

endmodule
