`timescale 1ns / 1ps

module coho_acq_fourstate_tb;

    localparam RESET_MIN = 200.0;
    localparam WAIT_LIMIT = 400;
    localparam PRINT_LIMIT = 20;

    reg clk_core = 1'b0;
    reg clk_fe = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_fe_n = 1'b0;
    reg rst_reg_n = 1'b0;
    reg [15:0] s_axis_tdata = 16'd0;
    reg s_axis_tvalid = 1'b0;
    wire s_axis_tready;
    reg [47:0] cmd_data = 48'd0;
    reg cmd_valid = 1'b0;
    wire cmd_ready;
    wire [63:0] res_data;
    wire res_valid;
    reg res_ready = 1'b1;
    reg reg_req = 1'b0;
    reg reg_we = 1'b0;
    reg [13:0] reg_addr = 14'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire reg_ack;
    wire reg_err;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    coho_acq dut (
        .clk_core(clk_core),
        .clk_fe(clk_fe),
        .clk_reg(clk_reg),
        .rst_core_n(rst_core_n),
        .rst_fe_n(rst_fe_n),
        .rst_reg_n(rst_reg_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .cmd_data(cmd_data),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_ack(reg_ack),
        .reg_err(reg_err),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks, out of phase with one another
    real core_period;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.47;
        end
        $display("four_state: clk_core period %0.3f ns", core_period);
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end
    always #24.438 clk_fe = ~clk_fe;
    initial begin
        #7.0;
        forever #20.0 clk_reg = ~clk_reg;
    end

    // sample stream
    always @(posedge clk_fe) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= s_axis_tdata * 16'd25173 + 16'd13849;
    end

    // unknown control outputs
    // Data outputs are judged only while their valid or acknowledge is high, because they hold X until first used.
    reg checking = 1'b0;
    integer unknowns = 0;
    integer samples = 0;

    task report_unknown(input [8*16-1:0] name, input [63:0] value);
        begin
            if (unknowns < PRINT_LIMIT) begin
                $display("%0.3f ns: %0s is %h", $realtime, name, value);
            end
            unknowns = unknowns + 1;
        end
    endtask

    always @(clk_core or clk_fe or clk_reg) begin
        if (checking) begin
            samples = samples + 1;
            if (^s_axis_tready === 1'bx) report_unknown("s_axis_tready", s_axis_tready);
            if (^cmd_ready === 1'bx) report_unknown("cmd_ready", cmd_ready);
            if (^res_valid === 1'bx) report_unknown("res_valid", res_valid);
            if (^reg_ack === 1'bx) report_unknown("reg_ack", reg_ack);
            if (^reg_err === 1'bx) report_unknown("reg_err", reg_err);
            if (^scan_out === 1'bx) report_unknown("scan_out", scan_out);
            if (res_valid === 1'b1 && ^res_data === 1'bx) report_unknown("res_data", res_data);
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) report_unknown("reg_rdata", reg_rdata);
        end
    end

    // register access, four-phase
    task register_access(input write, input [13:0] address, input [31:0] data);
        integer cycles;
        begin
            @(posedge clk_reg);
            reg_we <= write;
            reg_addr <= address;
            reg_wdata <= data;
            reg_req <= 1'b1;
            cycles = 0;
            while (reg_ack !== 1'b1) begin
                @(posedge clk_reg);
                cycles = cycles + 1;
                if (cycles > WAIT_LIMIT) begin
                    $display("FAIL four_state: no reg_ack for address %h", address);
                    $fatal(1);
                end
            end
            reg_req <= 1'b0;
            while (reg_ack !== 1'b0) begin
                @(posedge clk_reg);
                cycles = cycles + 1;
                if (cycles > WAIT_LIMIT) begin
                    $display("FAIL four_state: reg_ack stays high for address %h", address);
                    $fatal(1);
                end
            end
        end
    endtask

    // one command and its single record
    task command(input [47:0] data);
        integer cycles;
        begin
            @(posedge clk_core);
            cmd_data <= data;
            cmd_valid <= 1'b1;
            cycles = 0;
            @(posedge clk_core);
            while (cmd_ready !== 1'b1) begin
                @(posedge clk_core);
                cycles = cycles + 1;
                if (cycles > WAIT_LIMIT) begin
                    $display("FAIL four_state: command %h not taken", data);
                    $fatal(1);
                end
            end
            cmd_valid <= 1'b0;
            while (res_valid !== 1'b1) begin
                @(posedge clk_core);
                cycles = cycles + 1;
                if (cycles > WAIT_LIMIT) begin
                    $display("FAIL four_state: no record for command %h", data);
                    $fatal(1);
                end
            end
            @(posedge clk_core);
        end
    endtask

    // traffic on every port
    task traffic;
        begin
            register_access(1'b0, 14'h0000, 32'd0);
            register_access(1'b1, 14'h0001, 32'd4);
            register_access(1'b0, 14'h0002, 32'd0);
            command(48'h0300_0000_0000);
            command(48'h1400_0000_0000);
            register_access(1'b0, 14'h0001, 32'd0);
            register_access(1'b1, 14'h0400, 32'h1234_5678);
            register_access(1'b0, 14'h0400, 32'd0);
        end
    endtask

    task reset_alone(input integer domain);
        begin
            case (domain)
                0: rst_core_n = 1'b0;
                1: rst_fe_n = 1'b0;
                default: rst_reg_n = 1'b0;
            endcase
            #(RESET_MIN);
            rst_core_n = 1'b1;
            rst_fe_n = 1'b1;
            rst_reg_n = 1'b1;
            #(500.0);
            traffic;
        end
    endtask

    initial begin
        #(RESET_MIN);
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        rst_reg_n = 1'b1;
        checking = 1'b1;

        #(500.0);
        traffic;
        reset_alone(1);
        reset_alone(2);
        reset_alone(0);
        #(500.0);

        if (samples == 0) begin
            $display("FAIL four_state: no clock edge was checked");
            $fatal(1);
        end
        if (unknowns != 0) begin
            $display("FAIL four_state: %0d unknown outputs at %0d clock edges", unknowns, samples);
            $fatal(1);
        end
        $display("PASS four_state: %0d clock edges up to %0.0f ns, no unknown control output", samples,
                 $realtime);
        $finish;
    end

endmodule
