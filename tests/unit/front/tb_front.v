`timescale 1ns/1ps

module tb_front;

    localparam real FE_HALF = 24.438;
    localparam real CORE_HALF = 4.235;
    localparam LOG = 262144;

    reg clk_fe = 1'b0;
    reg clk_core = 1'b0;
    reg rst_fe_pin_n = 1'b0;
    reg rst_core_pin_n = 1'b0;
    reg [31:0] seed = 32'd7;
    real fe_phase;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        fe_phase = ($urandom(seed) % 1000) / 1000.0 * 40.0 + 1.0;
        #(fe_phase);
        forever #(FE_HALF) clk_fe = ~clk_fe;
    end

    always #(CORE_HALF) clk_core = ~clk_core;

    // domain resets as the top builds them
    wire rst_fe_n;
    wire rst_core_n;
    wire core_clear;

    coho_reset_sync u_fe_reset (.clk(clk_fe), .rst_in_n(rst_fe_pin_n), .test_mode(1'b0), .rst_out_n(rst_fe_n),
                                .clear_out());
    coho_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_pin_n), .test_mode(1'b0),
                                  .rst_out_n(rst_core_n), .clear_out(core_clear));

    // units
    reg  [15:0] tdata = 16'd0;
    reg         tvalid = 1'b0;
    wire        tready;
    wire        gclk_fe;
    wire        fifo_wr;
    wire [16:0] fifo_wdata;
    wire [3:0]  fifo_level;
    wire        core_reset_fe;
    wire        fe_reset_core;
    wire        fifo_valid;
    wire [16:0] fifo_data;
    wire        fifo_pop;
    wire        arm;
    reg         en_cap = 1'b0;
    reg         cap_start = 1'b0;
    wire        gclk_cap;
    wire        cap_done;
    wire        cap_fail;
    wire        cap_armed;
    wire        smp0_men, smp0_wen, smp0_ren, smp1_men, smp1_wen, smp1_ren;
    wire [8:0]  smp0_addr, smp1_addr;
    wire [31:0] smp0_wdata, smp0_bm, smp1_wdata, smp1_bm, smp0_rdata, smp1_rdata;

    coho_fe_rx u_fe (
        .clk_fe(clk_fe), .rst_n(rst_fe_n), .scan_en(1'b0), .s_axis_tdata(tdata), .s_axis_tvalid(tvalid),
        .s_axis_tready(tready), .arm(arm), .core_reset_fe(core_reset_fe), .fifo_level(fifo_level),
        .gclk_fe(gclk_fe), .fifo_wr(fifo_wr), .fifo_wdata(fifo_wdata)
    );

    coho_sample_fifo u_fifo (
        .clk_fe(clk_fe), .gclk_fe(gclk_fe), .rst_fe_n(rst_fe_n), .fifo_wr(fifo_wr), .fifo_wdata(fifo_wdata),
        .fifo_level(fifo_level), .core_reset_fe(core_reset_fe), .clk_core(clk_core), .rst_core_n(rst_core_n),
        .fifo_pop(fifo_pop), .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fe_reset_core(fe_reset_core)
    );

    coho_clock_gate u_cap_gate (.clk(clk_core), .rst_n(1'b1), .clear(core_clear), .enable(en_cap), .scan_en(1'b0),
                                .gclk(gclk_cap));

    coho_capture u_cap (
        .clk(gclk_cap), .rst_n(rst_core_n), .clear(core_clear), .cap_start(cap_start), .cap_done(cap_done), .cap_fail(cap_fail),
        .cap_armed(cap_armed), .arm(arm), .fe_reset_core(fe_reset_core), .fifo_valid(fifo_valid),
        .fifo_data(fifo_data), .fifo_pop(fifo_pop),
        .smp0_men(smp0_men), .smp0_wen(smp0_wen), .smp0_ren(smp0_ren), .smp0_addr(smp0_addr),
        .smp0_wdata(smp0_wdata), .smp0_bm(smp0_bm),
        .smp1_men(smp1_men), .smp1_wen(smp1_wen), .smp1_ren(smp1_ren), .smp1_addr(smp1_addr),
        .smp1_wdata(smp1_wdata), .smp1_bm(smp1_bm)
    );

    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp0 (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(smp0_men), .wen(smp0_wen), .ren(smp0_ren), .addr(smp0_addr), .wdata(smp0_wdata),
        .bm(smp0_bm), .rdata(smp0_rdata)
    );
    coho_sram_1p #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_smp1 (
        .clk(clk_core), .rst_n(rst_core_n), .scan_en(1'b0),
        .men(smp1_men), .wen(smp1_wen), .ren(smp1_ren), .addr(smp1_addr), .wdata(smp1_wdata),
        .bm(smp1_bm), .rdata(smp1_rdata)
    );

    // stream
    integer sent = 0;
    reg [15:0] sent_word [0:LOG-1];
    real sent_time [0:LOG-1];
    integer gap_percent = 0;
    integer errors = 0;

    function [15:0] pattern;
        input integer k;
        reg [15:0] v;
        begin
            v = k;
            if (k % 61 == 17) begin
                pattern = 16'h8080;
            end else begin
                pattern = {v[7:0] ^ v[15:8] ^ 8'h35, v[7:0]};
            end
        end
    endfunction

    function [7:0] sat8;
        input [7:0] v;
        begin
            sat8 = (v == 8'h80) ? 8'h81 : v;
        end
    endfunction

    always @(posedge clk_fe) begin
        if (tvalid && tready) begin
            sent_word[sent] = tdata;
            sent_time[sent] = $realtime;
            sent = sent + 1;
        end
        #1;
        if (($urandom % 100) < gap_percent) begin
            tvalid <= 1'b0;
        end else begin
            tvalid <= 1'b1;
        end
        tdata <= pattern(sent);
    end

    // checks that run all the time
    wire [3:0] occupancy = u_fifo.wptr_bin_q - u_fifo.rptr_bin_q;
    reg        checks_on = 1'b0;
    integer    core_reset_edges = 0;
    integer    store_ready_misses = 0;
    wire [89:0] cap_bus = {smp0_men, smp0_wen, smp0_ren, smp0_addr, smp0_wdata, smp0_bm[0], smp1_men, smp1_wen,
                           smp1_ren, smp1_addr, smp1_wdata, smp1_bm[0]};

    always @(posedge clk_fe) begin
        if (!rst_core_pin_n) begin
            core_reset_edges = core_reset_edges + 1;
        end else begin
            core_reset_edges = 0;
        end
        if (tready && (!rst_fe_n || core_reset_edges > 4)) begin
            $display("FAIL %0t: tready high while a domain is in reset", $realtime);
            errors = errors + 1;
        end
        if (checks_on && rst_fe_n && rst_core_n && !core_reset_fe && !fe_reset_core) begin
            if (occupancy > 4'd8) begin
                $display("FAIL %0t: FIFO pointers out of step, occupancy %0d", $realtime, occupancy);
                errors = errors + 1;
            end
            if (fifo_wr && occupancy == 4'd8) begin
                $display("FAIL %0t: write into a full FIFO", $realtime);
                errors = errors + 1;
            end
            if (u_cap.state_q >= 2'd2 && !tready) begin
                store_ready_misses = store_ready_misses + 1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (checks_on && rst_fe_n && rst_core_n && !core_reset_fe && !fe_reset_core) begin
            if (fifo_pop && fifo_valid && occupancy == 4'd0) begin
                $display("FAIL %0t: read from an empty FIFO", $realtime);
                errors = errors + 1;
            end
            if (occupancy > 4'd8) begin
                $display("FAIL %0t: FIFO pointers out of step, occupancy %0d", $realtime, occupancy);
                errors = errors + 1;
            end
        end
        // the last write is on the bus in the cycle of cap_done or cap_fail
        if (rst_core_n && !cap_armed && !cap_done && !cap_fail && cap_bus != 0) begin
            $display("FAIL %0t: sample-bank bus not zero while idle", $realtime);
            errors = errors + 1;
        end
        if (rst_core_n && !cap_armed && fifo_pop) begin
            $display("FAIL %0t: fifo_pop while idle", $realtime);
            errors = errors + 1;
        end
    end

    // arm rise, seen in the core
    real arm_time;
    integer arm_sent;
    reg arm_prev = 1'b0;

    always @(posedge clk_core) begin
        if (arm && !arm_prev) begin
            arm_time = $realtime;
            arm_sent = sent;
        end
        arm_prev <= arm;
    end

    // sequencer stand-in
    integer outcome;
    integer cycles;
    integer done_seen = 0;
    integer fail_seen = 0;

    always @(posedge clk_core) begin
        if (cap_done) begin
            done_seen = done_seen + 1;
        end
        if (cap_fail) begin
            fail_seen = fail_seen + 1;
        end
    end

    task start_capture;
        begin
            @(negedge clk_core);
            en_cap = 1'b1;
            done_seen = 0;
            fail_seen = 0;
            @(negedge clk_core);
            @(negedge clk_core);
            cap_start = 1'b1;
            @(negedge clk_core);
            cap_start = 1'b0;
        end
    endtask

    // outcome: 1 done, 2 fail, 4 more than one pulse, 0 time-out
    task wait_capture;
        begin
            outcome = 0;
            cycles = 0;
            while (outcome == 0 && cycles < 40000) begin
                if (done_seen == 1 && fail_seen == 0) begin
                    outcome = 1;
                end else if (fail_seen == 1 && done_seen == 0) begin
                    outcome = 2;
                end else if (done_seen + fail_seen > 1) begin
                    outcome = 4;
                end else begin
                    @(posedge clk_core);
                    #0.1;
                    cycles = cycles + 1;
                end
            end
            @(negedge clk_core);
            @(negedge clk_core);
            @(negedge clk_core);
            en_cap = 1'b0;
        end
    endtask

    // block check
    reg [31:0] bank_word;
    reg [15:0] stored [0:2047];
    integer s;
    integer k0;
    integer candidate;
    integer n;
    integer good;

    task check_blocks;
        input integer label;
        begin
            for (s = 0; s < 2048; s = s + 1) begin
                if (s[9]) begin
                    bank_word = u_smp1.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{s[10], s[8:1]}];
                end else begin
                    bank_word = u_smp0.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{s[10], s[8:1]}];
                end
                stored[s] = s[0] ? bank_word[31:16] : bank_word[15:0];
            end
            k0 = -1;
            for (candidate = arm_sent - 8; candidate < arm_sent + 16; candidate = candidate + 1) begin
                good = (candidate >= 0);
                for (n = 0; n < 2048 && good; n = n + 1) begin
                    if (stored[n] != {sat8(sent_word[candidate + n][15:8]), sat8(sent_word[candidate + n][7:0])}) begin
                        good = 0;
                    end
                end
                if (good && k0 < 0) begin
                    k0 = candidate;
                end
            end
            if (k0 < 0) begin
                $display("FAIL capture %0d: blocks A and B are not 2,048 consecutive samples of the stream", label);
                errors = errors + 1;
            end else if (sent_time[k0] <= arm_time) begin
                $display("FAIL capture %0d: block A opens with a sample sent before the arm rose", label);
                errors = errors + 1;
            end else begin
                $display("capture %0d: A[0] is stream sample %0d, %0d after the arm rose (%.1f ns)", label, k0,
                         k0 - arm_sent, sent_time[k0] - arm_time);
            end
        end
    endtask

    task expect_outcome;
        input integer label;
        input integer wanted;
        begin
            if (outcome != wanted) begin
                $display("FAIL capture %0d: outcome %0d, expected %0d", label, outcome, wanted);
                errors = errors + 1;
            end
        end
    endtask

    task clear_banks;
        begin
            for (s = 0; s < 512; s = s + 1) begin
                u_smp0.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[s] = 32'hdeadbeef;
                u_smp1.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[s] = 32'hdeadbeef;
            end
        end
    endtask

    integer label = 0;
    integer round;
    integer delay;

    initial begin
        #300;
        rst_fe_pin_n = 1'b1;
        rst_core_pin_n = 1'b1;
        #1000;
        checks_on = 1'b1;

        // two captures back to back on a continuous stream
        clear_banks;
        start_capture;
        wait_capture;
        expect_outcome(label, 1);
        check_blocks(label);
        label = label + 1;
        clear_banks;
        en_cap = 1'b1;
        done_seen = 0;
        fail_seen = 0;
        cap_start = 1'b1;
        @(negedge clk_core);
        cap_start = 1'b0;
        wait_capture;
        expect_outcome(label, 1);
        check_blocks(label);
        label = label + 1;

        // gaps in tvalid
        gap_percent = 30;
        clear_banks;
        start_capture;
        wait_capture;
        expect_outcome(label, 1);
        check_blocks(label);
        label = label + 1;
        gap_percent = 0;

        for (round = 0; round < 4; round = round + 1) begin
            // front-end reset alone in mid capture, then a capture as soon as it ends
            start_capture;
            delay = (round == 0) ? ($urandom % 100) : 200 + ($urandom % 9000);
            repeat (delay) @(negedge clk_core);
            #($urandom % 50);
            rst_fe_pin_n = 1'b0;
            #200;
            rst_fe_pin_n = 1'b1;
            wait_capture;
            expect_outcome(label, 2);
            $display("capture %0d: front-end reset after %0d cycles, outcome %0d", label, delay, outcome);
            label = label + 1;
            clear_banks;
            start_capture;
            wait_capture;
            expect_outcome(label, 1);
            check_blocks(label);
            label = label + 1;

            // core reset alone in mid capture, then a capture in the first cycle after it ends
            start_capture;
            delay = 200 + ($urandom % 9000);
            repeat (delay) @(negedge clk_core);
            #($urandom % 50);
            rst_core_pin_n = 1'b0;
            en_cap = 1'b0;
            #200;
            rst_core_pin_n = 1'b1;
            $display("capture %0d: core reset after %0d cycles", label, delay);
            label = label + 1;
            wait (rst_core_n);
            clear_banks;
            @(negedge clk_core);
            en_cap = 1'b1;
            done_seen = 0;
            fail_seen = 0;
            @(negedge clk_core);
            @(negedge clk_core);
            cap_start = 1'b1;
            @(negedge clk_core);
            cap_start = 1'b0;
            wait_capture;
            expect_outcome(label, 1);
            check_blocks(label);
            label = label + 1;

            // both resets together, from a random point
            start_capture;
            delay = $urandom % 9000;
            repeat (delay) @(negedge clk_core);
            #($urandom % 50);
            rst_core_pin_n = 1'b0;
            rst_fe_pin_n = 1'b0;
            en_cap = 1'b0;
            #200;
            rst_core_pin_n = 1'b1;
            rst_fe_pin_n = 1'b1;
            $display("capture %0d: both resets after %0d cycles", label, delay);
            label = label + 1;
            wait (rst_core_n);
            clear_banks;
            start_capture;
            wait_capture;
            expect_outcome(label, 1);
            check_blocks(label);
            label = label + 1;

            // front-end reset while idle, at a random phase
            #($urandom % 1000);
            rst_fe_pin_n = 1'b0;
            #200;
            rst_fe_pin_n = 1'b1;
            clear_banks;
            start_capture;
            wait_capture;
            expect_outcome(label, 1);
            check_blocks(label);
            label = label + 1;
        end

        if (store_ready_misses != 0) begin
            $display("FAIL tready fell %0d times during capture", store_ready_misses);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS front end, %0d captures, %0d samples streamed", label, sent);
        end else begin
            $display("FAIL front end, %0d errors", errors);
        end
        $finish;
    end

endmodule
