// behavioural stand-in for the kit's latch-based clock gate, for simulation only
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg open;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            open = GATE | SCE;
        end
    end

    assign GCLK = CLK & open;

endmodule
