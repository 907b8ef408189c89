module coho_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n,
    output wire clear_out
);

    reg stage1_q;
    reg stage2_q;
    reg clear1_q;
    reg clear2_q;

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

    // synchronous clear
    // Registers that drive SRAM pins take the reset from here, so that it reaches the macros only at an edge. It
    // is asserted two edges after the reset and released at the same edge as rst_out_n.
    always @(posedge clk) begin
        clear1_q <= ~stage2_q;
        clear2_q <= clear1_q;
    end

    assign clear_out = clear2_q & ~stage2_q;

endmodule
