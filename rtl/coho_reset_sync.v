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
    // Registers that drive SRAM pins, and the registers they load from, take the reset from here, so that it reaches
    // them only at an edge. clear1_q and clear2_q synchronize the reset's asynchronous assertion, so stage1_q feeds
    // stage2_q alone, and the clear ends two edges after rst_out_n is released.
    always @(posedge clk) begin
        clear1_q <= ~stage2_q;
        clear2_q <= clear1_q;
    end

    assign clear_out = clear2_q;

endmodule
