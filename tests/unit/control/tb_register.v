`timescale 1ns/1ps

module tb_register;

    localparam LANES = 2;

    reg          clk_core = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_core_pin_n = 1'b0;
    reg          rst_reg_pin_n = 1'b0;
    wire         rst_core_n;
    wire         rst_reg_n;

    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [13:0]  reg_addr = 14'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire         reg_err;

    wire         xreq;
    wire         xwe;
    wire [13:0]  xaddr;
    wire [31:0]  xwdata;
    wire         xack;
    wire [31:0]  xrdata;
    wire         xerr;

    reg  [47:0]  cmd_data = 48'd0;
    reg          cmd_valid = 1'b0;
    wire         cmd_ready;
    wire [63:0]  res_data;
    wire         res_valid;
    wire         cap_start;
    reg          cap_fail = 1'b0;
    wire         tab_req;
    wire         tab_grant;
    wire         tab_busy;
    wire         busy;
    wire         buf_full;
    wire [4:0]   lag;

    wire         smp0_men, smp0_wen, smp0_ren;
    wire [8:0]   smp0_addr;
    wire [31:0]  smp0_wdata, smp0_bm, smp0_rdata;
    wire         smp1_men, smp1_wen, smp1_ren;
    wire [8:0]   smp1_addr;
    wire [31:0]  smp1_wdata, smp1_bm, smp1_rdata;
    wire [3:0]   wrk_a_men, wrk_b_men;
    wire [31:0]  wrk_a_addr, wrk_b_addr;
    wire [127:0] wrk_a_rdata, wrk_b_wdata;
    wire         csp_men, csp_wen, csp_ren;
    wire [8:0]   csp_addr;
    wire [63:0]  csp_wdata, csp_bm, csp_rdata;
    wire         srf_men, srf_wen, srf_ren;
    wire [8:0]   srf_addr;
    wire [63:0]  srf_wdata, srf_bm, srf_rdata;
    wire         chp_men, chp_wen, chp_ren;
    wire [5:0]   chp_addr;
    wire [63:0]  chp_wdata, chp_bm, chp_rdata;
    wire         twd_men, twd_wen, twd_ren;
    wire [7:0]   twd_addr;
    wire [63:0]  twd_wdata, twd_bm, twd_rdata;

    // clocks with a slowly drifting phase
    always #4.235 clk_core = !clk_core;
    initial begin
        #3.1;
        forever #20.0037 clk_reg = !clk_reg;
    end

    wire core_clear;

    coho_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_pin_n), .test_mode(1'b0), .rst_out_n(rst_core_n),
                                .clear_out(core_clear));
    coho_reset_sync u_reg_reset (.clk(clk_reg), .rst_in_n(rst_reg_pin_n), .test_mode(1'b0), .rst_out_n(rst_reg_n),
                               .clear_out());

    coho_reg_if u_reg_if (
        .clk(clk_reg), .rst_n(rst_reg_n),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack), .reg_err(reg_err),
        .xreq(xreq), .xwe(xwe), .xaddr(xaddr), .xwdata(xwdata), .xack(xack), .xrdata(xrdata), .xerr(xerr)
    );

    coho_reg_bridge #(.LANES(LANES)) u_bridge (
        .clk(clk_core), .rst_n(rst_core_n), .clear(core_clear), .scan_en(1'b0),
        .xreq(xreq), .xwe(xwe), .xaddr(xaddr), .xwdata(xwdata), .xack(xack), .xrdata(xrdata), .xerr(xerr),
        .tab_req(tab_req), .tab_grant(tab_grant), .tab_busy(tab_busy), .busy(busy), .buf_full(buf_full),
        .cap_armed(1'b0), .lag(lag),
        .smp0_men(smp0_men), .smp0_wen(smp0_wen), .smp0_ren(smp0_ren), .smp0_addr(smp0_addr),
        .smp0_wdata(smp0_wdata), .smp0_bm(smp0_bm), .smp0_rdata(smp0_rdata),
        .smp1_men(smp1_men), .smp1_wen(smp1_wen), .smp1_ren(smp1_ren), .smp1_addr(smp1_addr),
        .smp1_wdata(smp1_wdata), .smp1_bm(smp1_bm), .smp1_rdata(smp1_rdata),
        .wrk_a_men(wrk_a_men), .wrk_a_addr(wrk_a_addr), .wrk_a_rdata(wrk_a_rdata),
        .wrk_b_men(wrk_b_men), .wrk_b_addr(wrk_b_addr), .wrk_b_wdata(wrk_b_wdata),
        .csp_men(csp_men), .csp_wen(csp_wen), .csp_ren(csp_ren), .csp_addr(csp_addr),
        .csp_wdata(csp_wdata), .csp_bm(csp_bm), .csp_rdata(csp_rdata),
        .srf_men(srf_men), .srf_wen(srf_wen), .srf_ren(srf_ren), .srf_addr(srf_addr),
        .srf_wdata(srf_wdata), .srf_bm(srf_bm), .srf_rdata(srf_rdata),
        .chp_men(chp_men), .chp_wen(chp_wen), .chp_ren(chp_ren), .chp_addr(chp_addr),
        .chp_wdata(chp_wdata), .chp_bm(chp_bm), .chp_rdata(chp_rdata),
        .twd_men(twd_men), .twd_wen(twd_wen), .twd_ren(twd_ren), .twd_addr(twd_addr),
        .twd_wdata(twd_wdata), .twd_bm(twd_bm), .twd_rdata(twd_rdata)
    );

    // only the capture stub answers: every search ends with error record 3
    coho_sequencer #(.LANES(LANES)) u_seq (
        .clk(clk_core), .rst_n(rst_core_n),
        .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
        .res_data(res_data), .res_valid(res_valid), .res_ready(1'b1),
        .cap_start(cap_start), .cap_done(1'b0), .cap_fail(cap_fail),
        .xf_start(), .xf_fit(), .xf_rate(), .xf_first(), .xf_done(1'b0), .dop_bin(10'd0), .dop_energy(31'd0),
        .fit_start(), .fit_second(), .fit_offset(), .fit_rate(), .fit_done(1'b0),
        .fit_slope(16'd0), .fit_theta0(16'd0),
        .pk_start(), .pk_done(1'b0), .pk_valid(8'd0), .pk_phase(80'd0), .pk_rate(64'd0), .pk_energy(192'd0),
        .en_lane(), .en_xform(), .en_cap(), .en_mag(), .en_fit(),
        .tab_req(tab_req), .tab_grant(tab_grant), .tab_busy(tab_busy), .busy(busy), .buf_full(buf_full)
    );

    integer capture_cycles = 3000;
    integer capture_timer = -1;

    always @(posedge clk_core) begin
        cap_fail <= 1'b0;
        if (!rst_core_n) begin
            capture_timer <= -1;
        end else if (cap_start) begin
            capture_timer <= capture_cycles;
        end else if (capture_timer == 0) begin
            capture_timer <= -1;
            cap_fail <= 1'b1;
        end else if (capture_timer > 0) begin
            capture_timer <= capture_timer - 1;
        end
    end

    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp0 (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(smp0_men), .wen(smp0_wen), .ren(smp0_ren), .addr(smp0_addr), .wdata(smp0_wdata),
        .bm(smp0_bm), .rdata(smp0_rdata));
    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp1 (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(smp1_men), .wen(smp1_wen), .ren(smp1_ren), .addr(smp1_addr), .wdata(smp1_wdata),
        .bm(smp1_bm), .rdata(smp1_rdata));
    coho_sram_1p #(.WORDS(512), .BITS(64), .ADDR_BITS(9)) u_csp (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(csp_men), .wen(csp_wen), .ren(csp_ren), .addr(csp_addr), .wdata(csp_wdata),
        .bm(csp_bm), .rdata(csp_rdata));
    coho_sram_1p #(.WORDS(512), .BITS(64), .ADDR_BITS(9)) u_srf (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(srf_men), .wen(srf_wen), .ren(srf_ren), .addr(srf_addr), .wdata(srf_wdata),
        .bm(srf_bm), .rdata(srf_rdata));
    coho_sram_1p #(.WORDS(64), .BITS(64), .ADDR_BITS(6)) u_chp (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(chp_men), .wen(chp_wen), .ren(chp_ren), .addr(chp_addr), .wdata(chp_wdata),
        .bm(chp_bm), .rdata(chp_rdata));
    coho_sram_1p #(.WORDS(256), .BITS(64), .ADDR_BITS(8)) u_twd (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(twd_men), .wen(twd_wen), .ren(twd_ren), .addr(twd_addr), .wdata(twd_wdata),
        .bm(twd_bm), .rdata(twd_rdata));

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_wrk
            coho_sram_2p_256x32 u_wrk (
                .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
                .a_men(wrk_a_men[bank]), .a_addr(wrk_a_addr[8 * bank +: 8]),
                .a_rdata(wrk_a_rdata[32 * bank +: 32]), .b_men(wrk_b_men[bank]), .b_addr(wrk_b_addr[8 * bank +: 8]),
                .b_wdata(wrk_b_wdata[32 * bank +: 32]));
        end
    endgenerate

    integer errors = 0;

    task fail(input [8*80-1:0] message);
        begin
            $display("FAIL %0s at %0t", message, $time);
            errors = errors + 1;
        end
    endtask

    // direct view of the memory arrays
    function [31:0] peek(input [13:0] address);
        reg [63:0] word;
        begin
            word = 64'd0;
            if (address[13:9] == 5'b00010) begin
                word[31:0] = u_smp0.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[8:0]];
            end else if (address[13:9] == 5'b00011) begin
                word[31:0] = u_smp1.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[8:0]];
            end else if (address[13:8] == 6'b001000) begin
                word[31:0] = g_wrk[0].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[7:0]];
            end else if (address[13:8] == 6'b001001) begin
                word[31:0] = g_wrk[1].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[7:0]];
            end else if (address[13:8] == 6'b001010) begin
                word[31:0] = g_wrk[2].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[7:0]];
            end else if (address[13:8] == 6'b001011) begin
                word[31:0] = g_wrk[3].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address[7:0]];
            end else if (address[13:10] == 4'b0100) begin
                word = u_csp.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[9:1]];
            end else if (address[13:10] == 4'b0101) begin
                word = u_srf.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[9:1]];
            end else if (address[13:7] == 7'b0110000) begin
                word = u_chp.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[6:1]];
            end else if (address[13:9] == 5'b01110) begin
                word = u_twd.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address[8:1]];
            end
            if (address[13:10] >= 4'b0100 && address[0]) begin
                peek = word[63:32];
            end else begin
                peek = word[31:0];
            end
        end
    endfunction

    integer i;
    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            u_smp0.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
            u_smp1.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 32'd0;
            u_csp.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
            u_srf.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
        end
        for (i = 0; i < 256; i = i + 1) begin
            g_wrk[0].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = 32'd0;
            g_wrk[1].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = 32'd0;
            g_wrk[2].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = 32'd0;
            g_wrk[3].u_wrk.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = 32'd0;
            u_twd.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
        end
        for (i = 0; i < 64; i = i + 1) begin
            u_chp.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = 64'd0;
        end
    end

    // bus rules
    wire bus_active = smp0_men || smp1_men || (wrk_a_men != 4'd0) || (wrk_b_men != 4'd0) || csp_men || srf_men ||
                      chp_men || twd_men;
    wire bus_nonzero = bus_active || smp0_wen || smp0_ren || smp0_addr != 0 || smp0_wdata != 0 || smp0_bm != 0 ||
                       smp1_wen || smp1_ren || smp1_addr != 0 || smp1_wdata != 0 || smp1_bm != 0 ||
                       wrk_a_addr != 0 || wrk_b_addr != 0 || wrk_b_wdata != 0 ||
                       csp_wen || csp_ren || csp_addr != 0 || csp_wdata != 0 || csp_bm != 0 ||
                       srf_wen || srf_ren || srf_addr != 0 || srf_wdata != 0 || srf_bm != 0 ||
                       chp_wen || chp_ren || chp_addr != 0 || chp_wdata != 0 || chp_bm != 0 ||
                       twd_wen || twd_ren || twd_addr != 0 || twd_wdata != 0 || twd_bm != 0;
    wire [4:0] active_count = smp0_men + smp1_men + wrk_a_men[0] + wrk_a_men[1] + wrk_a_men[2] + wrk_a_men[3] +
                              wrk_b_men[0] + wrk_b_men[1] + wrk_b_men[2] + wrk_b_men[3] + csp_men + srf_men +
                              chp_men + twd_men;

    integer cover_same_cycle = 0;
    integer cover_refused_busy = 0;
    integer cover_held = 0;
    integer cover_granted = 0;
    reg     decided_refusal;
    reg     decided_valid = 1'b0;

    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (bus_nonzero && u_bridge.state != 3'd3) fail("table bus not zero outside the access cycle");
            if (bus_active && active_count != 1) fail("more than one memory selected");
            if (bus_active && (busy || u_seq.start)) fail("memory access while a command runs");
            if (u_seq.start && tab_busy) fail("command started during a granted access");
            if (tab_req) begin
                decided_valid <= 1'b1;
                decided_refusal <= busy || u_seq.start;
                if (u_seq.start) cover_same_cycle = cover_same_cycle + 1;
                if (busy) cover_refused_busy = cover_refused_busy + 1;
                if (!busy && !u_seq.start) cover_granted = cover_granted + 1;
            end
            if (u_seq.pin_valid && !busy && tab_busy) cover_held = cover_held + 1;
        end else begin
            decided_valid <= 1'b0;
        end
    end

    // host side
    reg  [31:0] read_data;
    reg         read_err;
    reg  [31:0] ack_data;
    reg         ack_err;
    reg         ack_seen;

    always @(posedge clk_reg) begin
        if (rst_reg_n && reg_ack && ack_seen && (reg_rdata != ack_data || reg_err != ack_err)) begin
            fail("read data changed while reg_ack high");
        end
        ack_seen <= reg_ack;
        ack_data <= reg_rdata;
        ack_err <= reg_err;
        if (!rst_reg_pin_n && reg_ack) fail("reg_ack during register reset");
    end

    task access(input we, input [13:0] address, input [31:0] data);
        integer waited;
        begin
            @(posedge clk_reg);
            #1;
            reg_we = we;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            waited = 0;
            @(posedge clk_reg);
            while (!reg_ack && waited < 400) begin
                @(posedge clk_reg);
                waited = waited + 1;
            end
            if (!reg_ack) fail("no reg_ack");
            read_data = reg_rdata;
            read_err = reg_err;
            #1;
            reg_req = 1'b0;
            waited = 0;
            @(posedge clk_reg);
            while (reg_ack && waited < 400) begin
                @(posedge clk_reg);
                waited = waited + 1;
            end
            if (reg_ack) fail("reg_ack stuck");
            reg_addr = 14'hx;
            reg_wdata = 32'hx;
            reg_we = 1'bx;
        end
    endtask

    task write_ok(input [13:0] address, input [31:0] data);
        begin
            access(1'b1, address, data);
            if (read_err) begin
                $display("FAIL write %h refused", address);
                errors = errors + 1;
            end
            if (peek(address) !== data) begin
                $display("FAIL write %h: memory holds %h, expected %h", address, peek(address), data);
                errors = errors + 1;
            end
        end
    endtask

    task read_expect(input [13:0] address, input [31:0] data, input err);
        begin
            access(1'b0, address, 32'd0);
            if (read_data !== data || read_err !== err) begin
                $display("FAIL read %h: got %h err %b, expected %h err %b", address, read_data, read_err, data, err);
                errors = errors + 1;
            end
        end
    endtask

    task refused_write(input [13:0] address, input [31:0] data);
        begin
            access(1'b1, address, data);
            if (!read_err || read_data !== 32'd0) begin
                $display("FAIL write %h not refused", address);
                errors = errors + 1;
            end
        end
    endtask

    task send_command(input [47:0] command);
        begin
            @(negedge clk_core);
            cmd_data = command;
            cmd_valid = 1'b1;
            @(posedge clk_core);
            while (!cmd_ready) @(posedge clk_core);
            @(negedge clk_core);
            cmd_valid = 1'b0;
        end
    endtask

    task wait_idle;
        begin
            @(posedge clk_core);
            while (busy || buf_full || cmd_valid) @(posedge clk_core);
        end
    endtask

    task core_reset(input real length);
        begin
            rst_core_pin_n = 1'b0;
            #(length);
            rst_core_pin_n = 1'b1;
        end
    endtask

    reg  [13:0] address;
    reg  [31:0] value;
    reg  [31:0] previous;
    integer     trial;
    integer     delay;
    integer     windows;
    reg  [13:0] bases [0:9];
    reg  [13:0] lasts [0:9];

    initial begin
        bases[0] = 14'h0400; lasts[0] = 14'h05ff;
        bases[1] = 14'h0600; lasts[1] = 14'h07ff;
        bases[2] = 14'h0800; lasts[2] = 14'h08ff;
        bases[3] = 14'h0900; lasts[3] = 14'h09ff;
        bases[4] = 14'h0a00; lasts[4] = 14'h0aff;
        bases[5] = 14'h0b00; lasts[5] = 14'h0bff;
        bases[6] = 14'h1000; lasts[6] = 14'h13ff;
        bases[7] = 14'h1400; lasts[7] = 14'h17ff;
        bases[8] = 14'h1800; lasts[8] = 14'h187f;
        bases[9] = 14'h1c00; lasts[9] = 14'h1dff;

        #300;
        rst_core_pin_n = 1'b1;
        #77;
        rst_reg_pin_n = 1'b1;
        repeat (3) @(posedge clk_reg);

        // fixed registers
        read_expect(14'h0000, {16'hc0ac, 8'd1, 8'd2}, 1'b0);
        read_expect(14'h0002, 32'd0, 1'b0);
        read_expect(14'h0001, 32'd1, 1'b0);
        refused_write(14'h0000, 32'h12345678);
        refused_write(14'h0002, 32'h7);
        read_expect(14'h0000, {16'hc0ac, 8'd1, 8'd2}, 1'b0);

        // lag limits
        access(1'b1, 14'h0001, 32'd8);
        if (read_err || lag != 5'd8) fail("lag write 8");
        read_expect(14'h0001, 32'd8, 1'b0);
        refused_write(14'h0001, 32'd0);
        refused_write(14'h0001, 32'd17);
        refused_write(14'h0001, 32'h21);
        refused_write(14'h0001, 32'h80000004);
        read_expect(14'h0001, 32'd8, 1'b0);
        access(1'b1, 14'h0001, 32'd16);
        read_expect(14'h0001, 32'd16, 1'b0);
        access(1'b1, 14'h0001, 32'd1);
        read_expect(14'h0001, 32'd1, 1'b0);

        // unmapped addresses
        read_expect(14'h0003, 32'd0, 1'b1);
        read_expect(14'h03ff, 32'd0, 1'b1);
        read_expect(14'h0c00, 32'd0, 1'b1);
        read_expect(14'h0fff, 32'd0, 1'b1);
        read_expect(14'h1880, 32'd0, 1'b1);
        read_expect(14'h1bff, 32'd0, 1'b1);
        read_expect(14'h1e00, 32'd0, 1'b1);
        read_expect(14'h3fff, 32'd0, 1'b1);
        refused_write(14'h0200, 32'hdeadbeef);
        refused_write(14'h2000, 32'hdeadbeef);

        // every memory window, first, last and an inner address
        for (windows = 0; windows < 10; windows = windows + 1) begin
            write_ok(bases[windows], {2'd1, bases[windows], 16'h1111});
            write_ok(lasts[windows], {2'd2, lasts[windows], 16'h2222});
            address = bases[windows] + 14'd37;
            write_ok(address, {2'd3, address, 16'h3333});
            read_expect(bases[windows], {2'd1, bases[windows], 16'h1111}, 1'b0);
            read_expect(lasts[windows], {2'd2, lasts[windows], 16'h2222}, 1'b0);
            read_expect(address, {2'd3, address, 16'h3333}, 1'b0);
        end

        // half-word writes of the 64-bit memories
        write_ok(14'h1010, 32'haaaa5555);
        write_ok(14'h1011, 32'h12345678);
        write_ok(14'h1010, 32'h0f0f0f0f);
        if (u_csp.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8] !== 64'h123456780f0f0f0f)
            fail("csp half-word write");
        write_ok(14'h1c03, 32'hcafef00d);
        if (u_twd.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[1] !== 64'hcafef00d00000000)
            fail("twd high half");
        write_ok(14'h187e, 32'h00000001);
        write_ok(14'h187f, 32'h80000000);
        if (u_chp.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[63] !== 64'h8000000000000001)
            fail("chp word 63");

        // refusal while a command runs
        send_command({4'd1, 4'h3, 24'd0, 8'd2, 8'd0});
        @(posedge clk_core);
        while (!busy) @(posedge clk_core);
        previous = peek(14'h1402);
        refused_write(14'h1402, 32'h99999999);
        if (peek(14'h1402) !== previous) fail("refused write changed memory");
        read_expect(14'h1402, 32'd0, 1'b1);
        refused_write(14'h0001, 32'd5);
        read_expect(14'h0001, 32'd0, 1'b1);
        if (lag != 5'd1) fail("lag changed during a command");
        read_expect(14'h0000, {16'hc0ac, 8'd1, 8'd2}, 1'b0);
        read_expect(14'h0002, 32'd1, 1'b0);
        wait_idle;
        read_expect(14'h0002, 32'd0, 1'b0);

        // a command and an access decided in the same cycle
        capture_cycles = 4;
        for (trial = 0; trial < 120; trial = trial + 1) begin
            #(($urandom % 4000) / 100.0);
            address = 14'h1600 + trial;
            value = 32'h5a000000 + trial;
            previous = peek(address);
            fork
                access(1'b1, address, value);
                begin
                    @(posedge xreq);
                    repeat (trial % 12) @(posedge clk_core);
                    send_command({4'd1, 4'h4, 24'd0, 8'd1, 8'd0});
                end
            join
            if (!decided_valid) fail("no decision seen");
            if (read_err !== decided_refusal) fail("refusal does not follow the arbitration");
            if (read_err && peek(address) !== previous) fail("refused access wrote");
            if (!read_err && peek(address) !== value) fail("granted access lost");
            wait_idle;
        end
        capture_cycles = 3000;

        // core reset in every cycle of a transfer
        for (delay = 0; delay < 30; delay = delay + 1) begin
            address = 14'h0a40 + delay;
            value = 32'hc0de0000 + delay;
            fork
                access(1'b1, address, value);
                begin
                    @(posedge reg_req);
                    repeat (delay) @(posedge clk_core);
                    #1 core_reset(200.0);
                end
            join
            if (read_err) fail("access refused after core reset");
            if (peek(address) !== value) fail("access lost in core reset");
            if (lag != 5'd1) fail("lag not reset");
            read_expect(address, value, 1'b0);
        end

        // request during core reset, then a search in the first cycle after
        fork
            core_reset(400.0);
            begin
                #150;
                access(1'b1, 14'h0001, 32'd3);
                if (read_err) fail("lag write after core reset");
            end
        join
        read_expect(14'h0001, 32'd3, 1'b0);
        fork
            core_reset(200.0);
            begin
                @(posedge rst_core_pin_n);
                @(posedge clk_core);
                #1;
                send_command({4'd0, 4'h1, 40'd0});
            end
        join
        read_expect(14'h0001, 32'd1, 1'b0);
        wait_idle;

        // register reset in every cycle of a transfer, host lowering its request
        for (delay = 0; delay < 14; delay = delay + 1) begin
            address = 14'h0440 + delay;
            value = 32'hbee00000 + delay;
            previous = peek(address);
            @(posedge clk_reg);
            #1;
            reg_we = 1'b1;
            reg_addr = address;
            reg_wdata = value;
            reg_req = 1'b1;
            repeat (delay) @(posedge clk_reg);
            #2.5;
            rst_reg_pin_n = 1'b0;
            reg_req = 1'b0;
            #200;
            rst_reg_pin_n = 1'b1;
            @(posedge clk_reg);
            #1;
            access(1'b0, address, 32'd0);
            if (read_err) fail("read refused after register reset");
            if (read_data !== previous && read_data !== value) fail("register reset corrupted the access");
            if (peek(address) !== read_data) fail("read after register reset");
            if (delay >= 4 && read_data !== value) fail("access passed to the core was lost");
        end

        // register reset with the request held through it
        for (delay = 0; delay < 8; delay = delay + 1) begin
            address = 14'h1d00 + delay;
            value = 32'h0dd00000 + delay;
            fork
                access(1'b1, address, value);
                begin
                    @(posedge reg_req);
                    repeat (delay) @(posedge clk_reg);
                    #2.5;
                    rst_reg_pin_n = 1'b0;
                    #200;
                    rst_reg_pin_n = 1'b1;
                end
            join
            if (read_err || peek(address) !== value) fail("held request after register reset");
        end

        // both resets together from mid-access, then an access in the first cycle after
        for (delay = 0; delay < 10; delay = delay + 1) begin
            address = 14'h0b80 + delay;
            value = 32'hab000000 + delay;
            @(posedge clk_reg);
            #1;
            reg_we = 1'b1;
            reg_addr = address;
            reg_wdata = value;
            reg_req = 1'b1;
            repeat (delay) @(posedge clk_reg);
            #7.3;
            rst_reg_pin_n = 1'b0;
            rst_core_pin_n = 1'b0;
            reg_req = 1'b0;
            #200;
            rst_reg_pin_n = 1'b1;
            rst_core_pin_n = 1'b1;
            @(posedge clk_reg);
            #1;
            write_ok(address, value ^ 32'hffff);
            read_expect(14'h0001, 32'd1, 1'b0);
        end

        $display("register path: same-cycle collisions %0d, refused while busy %0d, granted %0d, held commands %0d",
                 cover_same_cycle, cover_refused_busy, cover_granted, cover_held);
        if (cover_same_cycle == 0 || cover_refused_busy == 0 || cover_held == 0) fail("arbitration cases not reached");
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS tb_register");
        $finish;
    end

    initial begin
        #20000000;
        $fatal(1, "FAIL time-out");
    end

endmodule
