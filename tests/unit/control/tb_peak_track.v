`timescale 1ns/1ps

module tb_peak_track;

    localparam MAX_CASES = 128;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          pk_start = 1'b0;

    reg          bench_men = 1'b0;
    reg          bench_wen = 1'b0;
    reg  [8:0]   bench_addr = 9'd0;
    reg  [63:0]  bench_wdata = 64'd0;

    wire         pk_done;
    wire [7:0]   pk_valid;
    wire [79:0]  pk_phase;
    wire [63:0]  pk_rate;
    wire [191:0] pk_energy;
    wire         srf_men;
    wire         srf_ren;
    wire         srf_wen;
    wire [8:0]   srf_addr;
    wire [63:0]  srf_wdata;
    wire [63:0]  srf_bm;
    wire [63:0]  srf_rdata;

    reg  [63:0]  surfaces [0:MAX_CASES * 512 - 1];
    reg  [63:0]  expected [0:MAX_CASES * 8 - 1];
    reg  [31:0]  count [0:0];

    integer      cases;
    integer      n;
    integer      w;
    integer      r;
    integer      cycles;
    integer      worst_cycles;
    integer      errors;
    integer      checked;
    reg  [63:0]  got;
    reg          bus_idle_check;

    always #4.235 clk = !clk;

    coho_peak_track u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .clear(~rst_n),
        .pk_start(pk_start),
        .pk_done(pk_done),
        .pk_valid(pk_valid),
        .pk_phase(pk_phase),
        .pk_rate(pk_rate),
        .pk_energy(pk_energy),
        .srf_men(srf_men),
        .srf_ren(srf_ren),
        .srf_wen(srf_wen),
        .srf_addr(srf_addr),
        .srf_wdata(srf_wdata),
        .srf_bm(srf_bm),
        .srf_rdata(srf_rdata)
    );

    // the top ORs every user's bus
    coho_sram_1p #(.WORDS(512), .BITS(64), .ADDR_BITS(9)) u_srf (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .men(srf_men | bench_men),
        .wen(srf_wen | bench_wen),
        .ren(srf_ren),
        .addr(srf_addr | bench_addr),
        .wdata(srf_wdata | bench_wdata),
        .bm(srf_bm | {64{bench_wen}}),
        .rdata(srf_rdata)
    );

    always @(posedge clk) begin
        if (bus_idle_check && (srf_men || srf_ren || srf_wen || srf_addr != 9'd0 || srf_wdata != 64'd0 ||
                               srf_bm != 64'd0)) begin
            $display("FAIL bus not idle at %0t", $time);
            errors = errors + 1;
        end
    end

    initial begin
        errors = 0;
        checked = 0;
        worst_cycles = 0;
        bus_idle_check = 1'b0;
        $readmemh("count.hex", count);
        cases = count[0];
        if (cases < 1 || cases > MAX_CASES) begin
            $fatal(1, "FAIL case count %0d", cases);
        end
        $readmemh("surfaces.hex", surfaces, 0, cases * 512 - 1);
        $readmemh("expected.hex", expected, 0, cases * 8 - 1);

        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        bus_idle_check = 1'b1;

        for (n = 0; n < cases; n = n + 1) begin
            // load the surface
            for (w = 0; w < 512; w = w + 1) begin
                @(posedge clk);
                #1;
                bench_men = 1'b1;
                bench_wen = 1'b1;
                bench_addr = w;
                bench_wdata = surfaces[n * 512 + w];
            end
            @(posedge clk);
            #1;
            bench_men = 1'b0;
            bench_wen = 1'b0;
            bench_addr = 9'd0;
            bench_wdata = 64'd0;
            repeat (3) @(posedge clk);

            // scan
            bus_idle_check = 1'b0;
            #1 pk_start = 1'b1;
            @(posedge clk);
            #1 pk_start = 1'b0;
            cycles = 1;
            while (!pk_done && cycles < 5000) begin
                @(posedge clk);
                #1;
                cycles = cycles + 1;
            end
            if (!pk_done) begin
                $fatal(1, "FAIL case %0d: no pk_done", n);
            end
            bus_idle_check = 1'b1;
            if (cycles > worst_cycles) begin
                worst_cycles = cycles;
            end

            for (r = 0; r < 8; r = r + 1) begin
                got = {21'd0, pk_valid[r], pk_phase[10 * r +: 10], pk_rate[8 * r +: 8], pk_energy[24 * r +: 24]};
                checked = checked + 1;
                if (got !== expected[n * 8 + r]) begin
                    $display("FAIL case %0d rank %0d: got %h expected %h", n, r, got, expected[n * 8 + r]);
                    errors = errors + 1;
                end
            end
            @(posedge clk);
            #1;
            if (pk_done) begin
                $display("FAIL case %0d: pk_done longer than one cycle", n);
                errors = errors + 1;
            end
        end

        $display("peak tracker: %0d cases, %0d entries, longest scan %0d cycles", cases, checked, worst_cycles);
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS tb_peak_track");
        $finish;
    end

endmodule
