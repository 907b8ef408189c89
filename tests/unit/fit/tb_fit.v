`timescale 1ns/1ps

module tb_fit;

    parameter MAX_CASES = 16;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #4.235 clk = ~clk;

    reg         fit_start = 1'b0;
    reg         fit_second = 1'b0;
    reg  [11:0] fit_offset = 12'd0;
    reg  [23:0] fit_rate = 24'd0;
    reg  [9:0]  dop_bin = 10'd0;

    wire        smp0_men, smp0_wen, smp0_ren, smp1_men, smp1_wen, smp1_ren;
    wire [8:0]  smp0_addr, smp1_addr;
    wire [31:0] smp0_wdata, smp0_bm, smp0_rdata, smp1_wdata, smp1_bm, smp1_rdata;
    wire        chp_men, chp_wen, chp_ren, twd_men, twd_wen, twd_ren;
    wire [5:0]  chp_addr;
    wire [7:0]  twd_addr;
    wire [63:0] chp_wdata, chp_bm, chp_rdata, twd_wdata, twd_bm, twd_rdata;
    wire [3:0]  wrk_b_men;
    wire [31:0] wrk_b_addr;
    wire [127:0] wrk_b_wdata;
    wire        wipe_done, seg_valid, ang_valid, fit_done;
    wire [22:0] seg_re, seg_im;
    wire [15:0] ang, fit_slope, fit_theta0;

    coho_wipe u_wipe (
        .clk(clk), .rst_n(rst_n), .clear(~rst_n), .fit_start(fit_start), .fit_second(fit_second), .fit_offset(fit_offset),
        .fit_rate(fit_rate), .dop_bin(dop_bin),
        .smp0_men(smp0_men), .smp0_wen(smp0_wen), .smp0_ren(smp0_ren), .smp0_addr(smp0_addr),
        .smp0_wdata(smp0_wdata), .smp0_bm(smp0_bm), .smp0_rdata(smp0_rdata),
        .smp1_men(smp1_men), .smp1_wen(smp1_wen), .smp1_ren(smp1_ren), .smp1_addr(smp1_addr),
        .smp1_wdata(smp1_wdata), .smp1_bm(smp1_bm), .smp1_rdata(smp1_rdata),
        .chp_men(chp_men), .chp_wen(chp_wen), .chp_ren(chp_ren), .chp_addr(chp_addr), .chp_wdata(chp_wdata),
        .chp_bm(chp_bm), .chp_rdata(chp_rdata),
        .twd_men(twd_men), .twd_wen(twd_wen), .twd_ren(twd_ren), .twd_addr(twd_addr), .twd_wdata(twd_wdata),
        .twd_bm(twd_bm), .twd_rdata(twd_rdata),
        .wrk_b_men(wrk_b_men), .wrk_b_addr(wrk_b_addr), .wrk_b_wdata(wrk_b_wdata),
        .wipe_done(wipe_done), .seg_valid(seg_valid), .seg_re(seg_re), .seg_im(seg_im)
    );

    coho_cordic u_cordic (
        .clk(clk), .rst_n(rst_n), .seg_valid(seg_valid), .seg_re(seg_re), .seg_im(seg_im),
        .ang_valid(ang_valid), .ang(ang)
    );

    coho_slope_fit u_slope (
        .clk(clk), .rst_n(rst_n), .fit_start(fit_start), .wipe_done(wipe_done), .ang_valid(ang_valid), .ang(ang),
        .fit_done(fit_done), .fit_slope(fit_slope), .fit_theta0(fit_theta0)
    );

    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp0 (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(smp0_men), .wen(smp0_wen), .ren(smp0_ren), .addr(smp0_addr), .wdata(smp0_wdata),
        .bm(smp0_bm), .rdata(smp0_rdata)
    );
    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp1 (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(smp1_men), .wen(smp1_wen), .ren(smp1_ren), .addr(smp1_addr), .wdata(smp1_wdata),
        .bm(smp1_bm), .rdata(smp1_rdata)
    );
    coho_sram_1p #(.WORDS(64), .BITS(64), .ADDR_BITS(6)) u_chp (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(chp_men), .wen(chp_wen), .ren(chp_ren), .addr(chp_addr), .wdata(chp_wdata),
        .bm(chp_bm), .rdata(chp_rdata)
    );
    coho_sram_1p #(.WORDS(256), .BITS(64), .ADDR_BITS(8)) u_twd (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(twd_men), .wen(twd_wen), .ren(twd_ren), .addr(twd_addr), .wdata(twd_wdata),
        .bm(twd_bm), .rdata(twd_rdata)
    );

    // vectors
    reg [31:0] smp0_all [0:MAX_CASES*512-1];
    reg [31:0] smp1_all [0:MAX_CASES*512-1];
    reg [63:0] chp_all [0:MAX_CASES*64-1];
    reg [63:0] twd_all [0:MAX_CASES*256-1];
    reg [23:0] params_all [0:MAX_CASES*3-1];
    reg [31:0] points_all [0:MAX_CASES*1024-1];
    reg [45:0] sums_all [0:MAX_CASES*8-1];
    reg [15:0] angles_all [0:MAX_CASES*8-1];
    reg [15:0] result_all [0:MAX_CASES*2-1];

    integer cases;
    integer c;
    integer i;
    integer errors = 0;
    integer writes;
    integer segs;
    integer angs;
    integer in_fit = 0;
    integer cycles;
    integer first_cycles;
    integer second_cycles;
    integer fd;
    reg [1023:0] vecdir;

    // bank mapping of point x
    function [1:0] bank_of;
        input [9:0] x;
        begin
            bank_of[0] = x[0] ^ x[1] ^ x[3] ^ x[5] ^ x[7] ^ x[9];
            bank_of[1] = x[0] ^ x[2] ^ x[4] ^ x[6] ^ x[8];
        end
    endfunction

    // work-bank writes
    always @(posedge clk) begin
        if (wrk_b_men != 4'd0) begin
            if (in_fit != 1) begin
                $display("FAIL work-bank write outside the first reread");
                errors = errors + 1;
            end else if (wrk_b_men != (4'd1 << bank_of(writes[9:0]))) begin
                $display("FAIL case %0d point %0d: bank enable %b", c, writes, wrk_b_men);
                errors = errors + 1;
            end else if (wrk_b_addr[8*bank_of(writes[9:0]) +: 8] != writes[9:2]) begin
                $display("FAIL case %0d point %0d: address %h", c, writes, wrk_b_addr);
                errors = errors + 1;
            end else if (wrk_b_wdata[32*bank_of(writes[9:0]) +: 32] != points_all[c*1024 + writes]) begin
                $display("FAIL case %0d point %0d: got %h expected %h", c, writes,
                         wrk_b_wdata[32*bank_of(writes[9:0]) +: 32], points_all[c*1024 + writes]);
                errors = errors + 1;
            end
            writes = writes + 1;
        end
    end

    // segment sums and angles
    always @(posedge clk) begin
        if (seg_valid) begin
            if ({seg_im, seg_re} != sums_all[c*8 + segs]) begin
                $display("FAIL case %0d segment %0d: got %h expected %h", c, segs, {seg_im, seg_re},
                         sums_all[c*8 + segs]);
                errors = errors + 1;
            end
            segs = segs + 1;
        end
        if (ang_valid) begin
            if (ang != angles_all[c*8 + angs]) begin
                $display("FAIL case %0d angle %0d: got %h expected %h", c, angs, ang, angles_all[c*8 + angs]);
                errors = errors + 1;
            end
            angs = angs + 1;
        end
    end

    // idle buses
    always @(posedge clk) begin
        if (in_fit == 0 && rst_n) begin
            if ({smp0_men, smp0_wen, smp0_ren, smp0_addr, smp0_wdata, smp0_bm, smp1_men, smp1_wen, smp1_ren,
                 smp1_addr, smp1_wdata, smp1_bm, chp_men, chp_wen, chp_ren, chp_addr, chp_wdata, chp_bm, twd_men,
                 twd_wen, twd_ren, twd_addr, twd_wdata, twd_bm, wrk_b_men, wrk_b_addr, wrk_b_wdata} != 0) begin
                $display("FAIL request bus not zero while idle at %t", $time);
                errors = errors + 1;
            end
        end
    end

    task run_reread;
        input second;
        output integer length;
        begin
            @(negedge clk);
            fit_second = second;
            fit_start = 1'b1;
            @(negedge clk);
            fit_start = 1'b0;
            length = 1;
            while (!fit_done) begin
                @(negedge clk);
                length = length + 1;
                if (length > 5000) begin
                    $display("FAIL case %0d: no fit_done", c);
                    $finish;
                end
            end
            in_fit = 0;
            repeat (3) @(negedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vecdir)) begin
            $display("FAIL no +vectors=");
            $finish;
        end
        fd = $fopen({vecdir, "/count.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL cannot open vectors");
            $finish;
        end
        i = $fscanf(fd, "%d", cases);
        $fclose(fd);
        $readmemh({vecdir, "/smp0.hex"}, smp0_all);
        $readmemh({vecdir, "/smp1.hex"}, smp1_all);
        $readmemh({vecdir, "/chp.hex"}, chp_all);
        $readmemh({vecdir, "/twd.hex"}, twd_all);
        $readmemh({vecdir, "/params.hex"}, params_all);
        $readmemh({vecdir, "/points.hex"}, points_all);
        $readmemh({vecdir, "/sums.hex"}, sums_all);
        $readmemh({vecdir, "/angles.hex"}, angles_all);
        $readmemh({vecdir, "/result.hex"}, result_all);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        for (c = 0; c < cases; c = c + 1) begin
            for (i = 0; i < 512; i = i + 1) begin
                u_smp0.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = smp0_all[c*512 + i];
                u_smp1.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = smp1_all[c*512 + i];
            end
            for (i = 0; i < 64; i = i + 1) begin
                u_chp.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = chp_all[c*64 + i];
            end
            for (i = 0; i < 256; i = i + 1) begin
                u_twd.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = twd_all[c*256 + i];
            end
            fit_offset = params_all[c*3][11:0];
            fit_rate = params_all[c*3 + 1];
            dop_bin = params_all[c*3 + 2][9:0];
            writes = 0;
            segs = 0;
            angs = 0;

            in_fit = 1;
            run_reread(1'b0, first_cycles);
            if (writes != 1024) begin
                $display("FAIL case %0d: %0d work-bank writes", c, writes);
                errors = errors + 1;
            end

            in_fit = 2;
            run_reread(1'b1, second_cycles);
            if (segs != 8 || angs != 8) begin
                $display("FAIL case %0d: %0d segment sums, %0d angles", c, segs, angs);
                errors = errors + 1;
            end
            if (fit_slope != result_all[c*2] || fit_theta0 != result_all[c*2 + 1]) begin
                $display("FAIL case %0d: slope %h theta0 %h expected %h %h", c, fit_slope, fit_theta0,
                         result_all[c*2], result_all[c*2 + 1]);
                errors = errors + 1;
            end
            $display("case %0d: first reread %0d cycles, second reread %0d cycles, slope %0d theta0 %0d", c,
                     first_cycles, second_cycles, $signed(fit_slope), fit_theta0);
        end

        if (errors == 0 && cases > 0) begin
            $display("PASS fit chain, %0d cases", cases);
        end else begin
            $display("FAIL fit chain, %0d errors", errors);
        end
        $finish;
    end

endmodule
