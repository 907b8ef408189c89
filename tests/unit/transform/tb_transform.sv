`timescale 1ns / 1ps

module tb_transform;

    parameter LANES = 2;
    localparam MAX_BINS = 4;
    localparam MAX_WORK = (MAX_BINS * 19 + 10) * 1024;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.235 clk = ~clk;

    // clock gates, enables from the bench as the sequencer would drive them
    reg en_xform = 1'b0;
    reg en_mag = 1'b0;
    reg [1:0] en_lane = 2'b00;
    wire gclk_xform;
    wire gclk_mag;
    wire [1:0] gclk_lane;

    coho_clock_gate u_gate_xform (.clk(clk), .rst_n(1'b1), .clear(~rst_n), .enable(en_xform), .scan_en(1'b0), .gclk(gclk_xform));
    coho_clock_gate u_gate_mag (.clk(clk), .rst_n(1'b1), .clear(~rst_n), .enable(en_mag), .scan_en(1'b0), .gclk(gclk_mag));
    coho_clock_gate u_gate_lane0 (.clk(clk), .rst_n(1'b1), .clear(~rst_n), .enable(en_lane[0]), .scan_en(1'b0), .gclk(gclk_lane[0]));
    coho_clock_gate u_gate_lane1 (.clk(clk), .rst_n(1'b1), .clear(~rst_n), .enable(en_lane[1]), .scan_en(1'b0), .gclk(gclk_lane[1]));

    // bench-side memory requests, ORed with the units' as in the top
    reg        tb_smp_men [0:1];
    reg        tb_smp_wen [0:1];
    reg [8:0]  tb_smp_addr [0:1];
    reg [31:0] tb_smp_wdata [0:1];
    reg        tb_tab_men [0:2];
    reg        tb_tab_wen [0:2];
    reg        tb_tab_ren [0:2];
    reg [8:0]  tb_tab_addr [0:2];
    reg [63:0] tb_tab_wdata [0:2];
    reg [3:0]  tb_rd_men;
    reg [31:0] tb_rd_addr;
    reg [3:0]  tb_wr_men;
    reg [31:0] tb_wr_addr;
    reg [127:0] tb_wr_data;

    reg        xf_start = 1'b0;
    reg        xf_fit = 1'b0;
    reg        xf_first = 1'b0;
    reg [7:0]  xf_rate = 8'd0;
    reg [4:0]  lag = 5'd1;
    wire       xf_done;

    wire [3:0]   wrk_rd_men;
    wire [31:0]  wrk_rd_addr;
    wire [3:0]   wrk_wr_men;
    wire [31:0]  wrk_wr_addr;
    wire [127:0] wrk_wr_data;
    wire [127:0] wrk_rd_data;
    wire smp0_men, smp0_wen, smp0_ren, smp1_men, smp1_wen, smp1_ren;
    wire [8:0] smp0_addr, smp1_addr;
    wire [31:0] smp0_wdata, smp0_bm, smp1_wdata, smp1_bm, smp0_rdata, smp1_rdata;
    wire twd_men, twd_wen, twd_ren, csp_men, csp_wen, csp_ren, srf_men, srf_wen, srf_ren;
    wire [7:0] twd_addr;
    wire [8:0] csp_addr, srf_addr;
    wire [63:0] twd_wdata, twd_bm, twd_rdata, csp_wdata, csp_bm, csp_rdata, srf_wdata, srf_bm, srf_rdata;
    wire lag_shift, lag_prime, xb_src_lag;
    wire [7:0] xb_rd_sel, xb_wr_sel;
    wire [3:0] xb_wr_en;
    wire ln_fwd, ln_swap, ln_conj, ln_unit, ln_halve, ln_bypass;
    wire [32*LANES-1:0] ln_coef;
    wire mag_valid, mag_first, mag_last, mag_done;
    wire [8:0] mag_index;
    wire [127:0] lag_y;
    wire [64*LANES-1:0] lane_in;
    wire [64*LANES-1:0] lane_out;
    wire [9:0] dop_bin;
    wire [30:0] dop_energy;

    // memories
    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp0 (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(smp0_men | tb_smp_men[0]), .wen(smp0_wen | tb_smp_wen[0]), .ren(smp0_ren | (tb_smp_men[0] & ~tb_smp_wen[0])),
        .addr(smp0_addr | tb_smp_addr[0]), .wdata(smp0_wdata | tb_smp_wdata[0]), .bm(smp0_bm | {32{tb_smp_wen[0]}}),
        .rdata(smp0_rdata));
    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp1 (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(smp1_men | tb_smp_men[1]), .wen(smp1_wen | tb_smp_wen[1]), .ren(smp1_ren | (tb_smp_men[1] & ~tb_smp_wen[1])),
        .addr(smp1_addr | tb_smp_addr[1]), .wdata(smp1_wdata | tb_smp_wdata[1]), .bm(smp1_bm | {32{tb_smp_wen[1]}}),
        .rdata(smp1_rdata));
    coho_sram_1p #(.WORDS(256), .BITS(64), .ADDR_BITS(8)) u_twd (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(twd_men | tb_tab_men[0]), .wen(twd_wen | tb_tab_wen[0]), .ren(twd_ren | tb_tab_ren[0]),
        .addr(twd_addr | tb_tab_addr[0][7:0]), .wdata(twd_wdata | tb_tab_wdata[0]), .bm(twd_bm | {64{tb_tab_wen[0]}}),
        .rdata(twd_rdata));
    coho_sram_1p #(.WORDS(512), .BITS(64), .ADDR_BITS(9)) u_csp (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(csp_men | tb_tab_men[1]), .wen(csp_wen | tb_tab_wen[1]), .ren(csp_ren | tb_tab_ren[1]),
        .addr(csp_addr | tb_tab_addr[1]), .wdata(csp_wdata | tb_tab_wdata[1]), .bm(csp_bm | {64{tb_tab_wen[1]}}),
        .rdata(csp_rdata));
    coho_sram_1p #(.WORDS(512), .BITS(64), .ADDR_BITS(9)) u_srf (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(srf_men | tb_tab_men[2]), .wen(srf_wen | tb_tab_wen[2]), .ren(srf_ren | tb_tab_ren[2]),
        .addr(srf_addr | tb_tab_addr[2]), .wdata(srf_wdata | tb_tab_wdata[2]), .bm(srf_bm | {64{tb_tab_wen[2]}}),
        .rdata(srf_rdata));

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_wrk
            coho_sram_2p_256x32 u_wrk (
                .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
                .a_men(wrk_rd_men[gb] | tb_rd_men[gb]), .a_addr(wrk_rd_addr[8*gb+:8] | tb_rd_addr[8*gb+:8]),
                .a_rdata(wrk_rd_data[32*gb+:32]),
                .b_men(wrk_wr_men[gb] | tb_wr_men[gb]), .b_addr(wrk_wr_addr[8*gb+:8] | tb_wr_addr[8*gb+:8]),
                .b_wdata(wrk_wr_data[32*gb+:32] | tb_wr_data[32*gb+:32]));
        end
    endgenerate

    // transform engine
    coho_fft_ctrl #(.LANES(LANES)) u_fft_ctrl (
        .clk(gclk_xform), .rst_n(rst_n), .clear(~rst_n), .xf_start(xf_start), .xf_fit(xf_fit), .xf_rate(xf_rate), .xf_done(xf_done),
        .wrk_rd_men(wrk_rd_men), .wrk_rd_addr(wrk_rd_addr), .wrk_wr_men(wrk_wr_men), .wrk_wr_addr(wrk_wr_addr),
        .smp0_men(smp0_men), .smp0_wen(smp0_wen), .smp0_ren(smp0_ren), .smp0_addr(smp0_addr),
        .smp0_wdata(smp0_wdata), .smp0_bm(smp0_bm),
        .smp1_men(smp1_men), .smp1_wen(smp1_wen), .smp1_ren(smp1_ren), .smp1_addr(smp1_addr),
        .smp1_wdata(smp1_wdata), .smp1_bm(smp1_bm),
        .twd_men(twd_men), .twd_wen(twd_wen), .twd_ren(twd_ren), .twd_addr(twd_addr), .twd_wdata(twd_wdata),
        .twd_bm(twd_bm), .twd_rdata(twd_rdata),
        .csp_men(csp_men), .csp_wen(csp_wen), .csp_ren(csp_ren), .csp_addr(csp_addr), .csp_wdata(csp_wdata),
        .csp_bm(csp_bm), .csp_rdata(csp_rdata),
        .lag_shift(lag_shift), .lag_prime(lag_prime), .xb_src_lag(xb_src_lag), .xb_rd_sel(xb_rd_sel),
        .xb_wr_en(xb_wr_en), .xb_wr_sel(xb_wr_sel),
        .ln_fwd(ln_fwd), .ln_swap(ln_swap), .ln_conj(ln_conj), .ln_unit(ln_unit), .ln_halve(ln_halve),
        .ln_bypass(ln_bypass), .ln_coef(ln_coef),
        .mag_valid(mag_valid), .mag_first(mag_first), .mag_last(mag_last), .mag_index(mag_index),
        .mag_done(mag_done));

    coho_lag_product #(.LANES(LANES)) u_lag_product (
        .clk(gclk_xform), .lag(lag), .smp0_rdata(smp0_rdata), .smp1_rdata(smp1_rdata), .shift(lag_shift),
        .prime(lag_prime), .lag_y(lag_y));

    coho_bank_xbar #(.LANES(LANES)) u_bank_xbar (
        .clk(gclk_xform), .clear(~rst_n), .src_lag(xb_src_lag), .rd_sel(xb_rd_sel), .wrk_rd_data(wrk_rd_data),
        .lag_y(lag_y), .lane_in(lane_in), .lane_out(lane_out), .wr_en(xb_wr_en), .wr_sel(xb_wr_sel),
        .wrk_wr_data(wrk_wr_data));

    genvar gl;
    generate
        for (gl = 0; gl < LANES; gl = gl + 1) begin : g_lane
            coho_lane u_lane (
                .clk(gclk_lane[gl]), .in_p(lane_in[64*gl+:32]), .in_q(lane_in[64*gl+32+:32]),
                .coef(ln_coef[32*gl+:32]), .fwd(ln_fwd), .swap(ln_swap), .conj(ln_conj), .unit(ln_unit),
                .halve(ln_halve), .bypass(ln_bypass), .out_i(lane_out[64*gl+:32]), .out_j(lane_out[64*gl+32+:32]));
        end
    endgenerate

    coho_magnitude u_magnitude (
        .clk(gclk_mag), .rst_n(rst_n), .clear(~rst_n), .xf_fit(xf_fit), .xf_first(xf_first), .xf_rate(xf_rate),
        .mag_valid(mag_valid), .mag_first(mag_first), .mag_last(mag_last), .mag_index(mag_index),
        .mag_i(lane_out[31:0]), .mag_j(lane_out[63:32]),
        .srf_men(srf_men), .srf_wen(srf_wen), .srf_ren(srf_ren), .srf_addr(srf_addr), .srf_wdata(srf_wdata),
        .srf_bm(srf_bm), .srf_rdata(srf_rdata), .mag_done(mag_done), .dop_bin(dop_bin), .dop_energy(dop_energy));

    // case data
    reg [31:0] config_words [0:15];
    reg [31:0] smp0_image [0:511];
    reg [31:0] smp1_image [0:511];
    reg [63:0] twd_image [0:255];
    reg [63:0] csp_image [0:511];
    reg [31:0] point_image [0:1023];
    reg [31:0] work_expected [0:MAX_WORK-1];
    reg [63:0] surface_expected [0:MAX_BINS*512-1];

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function [1:0] bank_of;
        input [9:0] x;
        begin
            bank_of[0] = x[0] ^ x[1] ^ x[3] ^ x[5] ^ x[7] ^ x[9];
            bank_of[1] = x[0] ^ x[2] ^ x[4] ^ x[6] ^ x[8];
        end
    endfunction

    // shadow of the work array, built from the bank writes
    reg [31:0] shadow [0:1023];
    reg        written [0:1023];
    reg [9:0]  owner [0:3][0:255];
    integer    write_count = 0;
    integer    pass_index = 0;
    integer    pass_start = 0;
    integer    expected_base = 0;
    integer    p;
    integer    b;
    integer    x;
    integer    mismatches;

    initial begin
        for (x = 0; x < 1024; x = x + 1) begin
            owner[bank_of(x[9:0])][x >> 2] = x[9:0];
            written[x] = 1'b0;
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (wrk_wr_men[b]) begin
                x = owner[b][wrk_wr_addr[8*b+:8]];
                if (written[x]) begin
                    $display("ERROR pass %0d point %0d written twice", pass_index, x);
                    errors = errors + 1;
                end
                if (wrk_rd_men[b] && wrk_rd_addr[8*b+:8] == wrk_wr_addr[8*b+:8]) begin
                    $display("ERROR bank %0d reads and writes address %0d in one cycle", b, wrk_wr_addr[8*b+:8]);
                    errors = errors + 1;
                end
                written[x] = 1'b1;
                shadow[x] = wrk_wr_data[32*b+:32];
                write_count = write_count + 1;
            end
        end
        if (write_count == 1024) begin
            mismatches = 0;
            for (x = 0; x < 1024; x = x + 1) begin
                if (shadow[x] !== work_expected[expected_base + x]) begin
                    if (mismatches < 4) begin
                        $display("ERROR pass %0d point %0d got %08x expected %08x", pass_index, x, shadow[x],
                                 work_expected[expected_base + x]);
                    end
                    mismatches = mismatches + 1;
                end
                written[x] = 1'b0;
            end
            if (mismatches != 0) begin
                errors = errors + 1;
                $display("ERROR pass %0d: %0d of 1024 points differ", pass_index, mismatches);
            end
            $display("pass %0d checked, last write %0d cycles after the bin start", pass_index, cycle - pass_start);
            write_count = 0;
            pass_index = pass_index + 1;
            expected_base = expected_base + 1024;
        end
    end

    // the units hold every request at zero while the bin is not running
    reg quiet;

    always @(posedge clk) begin
        if (quiet && rst_n) begin
            if ((wrk_rd_men | wrk_wr_men) != 0 || wrk_rd_addr != 0 || wrk_wr_addr != 0 || wrk_wr_data != 0 ||
                smp0_men || smp0_ren || smp0_addr != 0 || smp1_men || smp1_ren || smp1_addr != 0 ||
                twd_men || twd_ren || twd_addr != 0 || csp_men || csp_ren || csp_addr != 0 ||
                srf_men || srf_wen || srf_ren || srf_addr != 0 || srf_wdata != 0 || srf_bm != 0 ||
                smp0_wen || smp1_wen || twd_wen || csp_wen || smp0_wdata != 0 || smp0_bm != 0 ||
                smp1_wdata != 0 || smp1_bm != 0 || twd_wdata != 0 || twd_bm != 0 || csp_wdata != 0 ||
                csp_bm != 0 || xf_done || mag_done) begin
                $display("ERROR request bus or done not idle at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
    end

    task idle_bench;
        integer m;
        begin
            for (m = 0; m < 2; m = m + 1) begin
                tb_smp_men[m] = 1'b0;
                tb_smp_wen[m] = 1'b0;
                tb_smp_addr[m] = 9'd0;
                tb_smp_wdata[m] = 32'd0;
            end
            for (m = 0; m < 3; m = m + 1) begin
                tb_tab_men[m] = 1'b0;
                tb_tab_wen[m] = 1'b0;
                tb_tab_ren[m] = 1'b0;
                tb_tab_addr[m] = 9'd0;
                tb_tab_wdata[m] = 64'd0;
            end
            tb_rd_men = 4'd0;
            tb_rd_addr = 32'd0;
            tb_wr_men = 4'd0;
            tb_wr_addr = 32'd0;
            tb_wr_data = 128'd0;
        end
    endtask

    task load_memories;
        integer w;
        integer m;
        begin
            for (w = 0; w < 512; w = w + 1) begin
                @(negedge clk);
                idle_bench();
                for (m = 0; m < 2; m = m + 1) begin
                    tb_smp_men[m] = 1'b1;
                    tb_smp_wen[m] = 1'b1;
                    tb_smp_addr[m] = w[8:0];
                    tb_smp_wdata[m] = (m == 0) ? smp0_image[w] : smp1_image[w];
                end
                tb_tab_men[1] = 1'b1;
                tb_tab_wen[1] = 1'b1;
                tb_tab_addr[1] = w[8:0];
                tb_tab_wdata[1] = csp_image[w];
                if (w < 256) begin
                    tb_tab_men[0] = 1'b1;
                    tb_tab_wen[0] = 1'b1;
                    tb_tab_addr[0] = w[8:0];
                    tb_tab_wdata[0] = twd_image[w];
                end
            end
            @(negedge clk);
            idle_bench();
        end
    endtask

    task load_points;
        integer w;
        begin
            for (w = 0; w < 1024; w = w + 1) begin
                @(negedge clk);
                idle_bench();
                tb_wr_men[bank_of(w[9:0])] = 1'b1;
                tb_wr_addr[8*bank_of(w[9:0])+:8] = w[9:2];
                tb_wr_data[32*bank_of(w[9:0])+:32] = point_image[w];
            end
            @(negedge clk);
            idle_bench();
        end
    endtask

    task check_surface;
        input integer bin;
        integer w;
        integer bad;
        begin
            bad = 0;
            for (w = 0; w < 512 + 2; w = w + 1) begin
                @(negedge clk);
                idle_bench();
                if (w < 512) begin
                    tb_tab_men[2] = 1'b1;
                    tb_tab_ren[2] = 1'b1;
                    tb_tab_addr[2] = w[8:0];
                end
                if (w >= 2 && srf_rdata !== surface_expected[512 * bin + w - 2]) begin
                    if (bad < 4) begin
                        $display("ERROR bin %0d surface word %0d got %016x expected %016x", bin, w - 2, srf_rdata,
                                 surface_expected[512 * bin + w - 2]);
                    end
                    bad = bad + 1;
                end
            end
            @(negedge clk);
            idle_bench();
            if (bad != 0) begin
                errors = errors + 1;
            end
            $display("bin %0d surface checked, %0d words differ", bin, bad);
        end
    endtask

    // final work-bank contents through the read ports
    task check_banks;
        integer w;
        integer bad;
        reg [9:0] pt;
        begin
            bad = 0;
            for (w = 0; w < 256 + 2; w = w + 1) begin
                @(negedge clk);
                idle_bench();
                if (w < 256) begin
                    tb_rd_men = 4'hf;
                    tb_rd_addr = {4{w[7:0]}};
                end
                if (w >= 2) begin
                    for (b = 0; b < 4; b = b + 1) begin
                        pt = owner[b][w - 2];
                        if (wrk_rd_data[32*b+:32] !== shadow[pt]) begin
                            bad = bad + 1;
                        end
                    end
                end
            end
            @(negedge clk);
            idle_bench();
            if (bad != 0) begin
                errors = errors + 1;
            end
            $display("work banks read back, %0d words differ from the last pass", bad);
        end
    endtask

    task run_transform;
        input fit;
        input first;
        input [7:0] rate;
        output integer cycles;
        integer start;
        integer guard;
        begin
            @(negedge clk);
            xf_fit = fit;
            xf_first = first;
            xf_rate = rate;
            en_xform = 1'b1;
            en_mag = 1'b1;
            en_lane = (LANES == 2) ? 2'b11 : 2'b01;
            repeat (2) @(negedge clk);
            quiet = 1'b0;
            xf_start = 1'b1;
            start = cycle;
            pass_start = cycle;
            @(negedge clk);
            xf_start = 1'b0;
            guard = 0;
            while (!xf_done && guard < 20000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            cycles = cycle - start;
            if (!xf_done) begin
                $display("ERROR transform did not finish");
                errors = errors + 1;
            end
            @(negedge clk);
            if (xf_done) begin
                $display("ERROR xf_done longer than one cycle");
                errors = errors + 1;
            end
            quiet = 1'b1;
            repeat (2) @(negedge clk);
            en_xform = 1'b0;
            en_mag = 1'b0;
            en_lane = 2'b00;
            repeat (3) @(negedge clk);
        end
    endtask

    reg [1023:0] case_dir;
    integer bin_count;
    integer n;
    integer cycles;

    initial begin
        quiet = 1'b1;
        idle_bench();
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("ERROR no +case=DIR");
            $fatal(1);
        end
        $readmemh({case_dir, "/config.hex"}, config_words);
        $readmemh({case_dir, "/smp0.hex"}, smp0_image);
        $readmemh({case_dir, "/smp1.hex"}, smp1_image);
        $readmemh({case_dir, "/twd.hex"}, twd_image);
        $readmemh({case_dir, "/csp.hex"}, csp_image);
        $readmemh({case_dir, "/points.hex"}, point_image);
        $readmemh({case_dir, "/work.hex"}, work_expected);
        $readmemh({case_dir, "/surface.hex"}, surface_expected);
        lag = config_words[0][4:0];
        bin_count = config_words[1];
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        load_memories();

        for (n = 0; n < bin_count; n = n + 1) begin
            run_transform(1'b0, n == 0, config_words[4 + n][7:0], cycles);
            $display("FIGURE rate_bin %0d rate %0d cycles %0d", n, $signed(config_words[4 + n][7:0]), cycles);
            if (pass_index != 19 * (n + 1)) begin
                $display("ERROR bin %0d ended after %0d passes", n, pass_index);
                errors = errors + 1;
            end
            check_surface(n);
        end

        load_points();
        pass_start = cycle;
        run_transform(1'b1, 1'b0, 8'd0, cycles);
        $display("FIGURE fit_transform cycles %0d", cycles);
        if (pass_index != 19 * bin_count + 10) begin
            $display("ERROR fit ended after %0d passes", pass_index - 19 * bin_count);
            errors = errors + 1;
        end
        if (dop_bin !== config_words[2][9:0] || dop_energy !== config_words[3][30:0]) begin
            $display("ERROR doppler bin %0d energy %0d, expected %0d %0d", dop_bin, dop_energy, config_words[2],
                     config_words[3]);
            errors = errors + 1;
        end else begin
            $display("doppler bin %0d energy %0d as expected", dop_bin, dop_energy);
        end
        check_banks();

        // core reset in the middle of a bin, then the first bin again from a clean start
        @(negedge clk);
        write_count = 0;
        pass_index = 0;
        expected_base = 0;
        en_xform = 1'b1;
        en_mag = 1'b1;
        en_lane = (LANES == 2) ? 2'b11 : 2'b01;
        xf_fit = 1'b0;
        xf_first = 1'b1;
        xf_rate = config_words[4][7:0];
        repeat (2) @(negedge clk);
        quiet = 1'b0;
        xf_start = 1'b1;
        @(negedge clk);
        xf_start = 1'b0;
        repeat (1500) @(negedge clk);
        rst_n = 1'b0;
        #1;
        quiet = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        write_count = 0;
        pass_index = 0;
        expected_base = 0;
        for (x = 0; x < 1024; x = x + 1) begin
            written[x] = 1'b0;
        end
        run_transform(1'b0, 1'b1, config_words[4][7:0], cycles);
        if (pass_index != 19) begin
            $display("ERROR bin after reset ended after %0d passes", pass_index);
            errors = errors + 1;
        end
        check_surface(0);

        if (errors == 0) begin
            $display("PASS %0s", case_dir);
        end else begin
            $display("FAIL %0s: %0d errors", case_dir, errors);
        end
        $finish;
    end

endmodule
