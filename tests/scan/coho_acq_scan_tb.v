`timescale 1ns / 1ps

module coho_acq_scan_tb;

    `include "chains.vh"

    localparam PERIOD = 40.0;
    localparam PATTERN = 2 * LONGEST;
    localparam PRINT_LIMIT = 20;

    reg clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    wire s_axis_tready;
    wire cmd_ready;
    wire [63:0] res_data;
    wire res_valid;
    wire [31:0] reg_rdata;
    wire reg_ack;
    wire reg_err;

    // shift mode, every clock port on one clock
    coho_acq dut (
        .clk_core(clk),
        .clk_fe(clk),
        .clk_reg(clk),
        .rst_core_n(1'b1),
        .rst_fe_n(1'b1),
        .rst_reg_n(1'b1),
        .s_axis_tdata(16'd0),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(s_axis_tready),
        .cmd_data(48'd0),
        .cmd_valid(1'b0),
        .cmd_ready(cmd_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_ready(1'b0),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(14'd0),
        .reg_wdata(32'd0),
        .reg_rdata(reg_rdata),
        .reg_ack(reg_ack),
        .reg_err(reg_err),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // shift and compare
    // After n rising edges, scan_out[i] holds pattern bit n - LENGTHS[i], inverted where the chain inverts.
    reg [CHAINS-1:0] sent [0:PATTERN-1];
    reg [CHAINS-1:0] pattern;
    integer seed = 7;
    integer shifts;
    integer chain;
    integer index;
    integer compared = 0;
    integer wrong = 0;

    initial begin
        for (shifts = 0; shifts < PATTERN + LONGEST; shifts = shifts + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                index = shifts - LENGTHS[16 * chain +: 16];
                if (index >= 0 && index < PATTERN) begin
                    compared = compared + 1;
                    if (scan_out[chain] !== (sent[index][chain] ^ INVERTED[chain])) begin
                        if (wrong < PRINT_LIMIT) begin
                            $display("chain %0d bit %0d: out %b, in %b", chain, index, scan_out[chain],
                                     sent[index][chain]);
                        end
                        wrong = wrong + 1;
                    end
                end
            end

            pattern = $random(seed);
            if (shifts < PATTERN) begin
                sent[shifts] = pattern;
            end
            scan_in = pattern;
            @(posedge clk);
            #(PERIOD / 4);
        end

        if (compared != CHAINS * PATTERN) begin
            $display("FAIL scan_shift: %0d bits compared, %0d expected", compared, CHAINS * PATTERN);
            $fatal(1);
        end
        if (wrong != 0) begin
            $display("FAIL scan_shift: %0d of %0d bits wrong", wrong, compared);
            $fatal(1);
        end
        $display("PASS scan_shift: %0d bits through %0d chains, %0d shifts", compared, CHAINS, shifts);
        $finish;
    end

endmodule
