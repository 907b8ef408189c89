module sg13g2_slgcp_1 (
    input wire CLK,
    input wire GATE,
    input wire SCE,
    output wire GCLK
);

    reg enable;

    // enable latch, open while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
