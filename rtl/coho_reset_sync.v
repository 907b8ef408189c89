module coho_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1_q;
    reg stage2_q;

    // asserted at once, released after two edges
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // scan controls the reset directly
    assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
