module coho_clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire clear,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    reg enable_q;

    // last enable stage, placed beside the gate on the ungated clock
    // The synchronous clear opens the gate, so that the registers behind it can be cleared at an edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
        end else begin
            enable_q <= enable | clear;
        end
    end

    sg13g2_slgcp_1 u_icg (
        .CLK(clk),
        .GATE(enable_q),
        .SCE(scan_en),
        .GCLK(gclk)
    );

endmodule
