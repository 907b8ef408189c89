`timescale 1ns/1ps

module tb_sequencer;

    localparam LANES = 2;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg  [47:0]  cmd_data = 48'd0;
    reg          cmd_valid = 1'b0;
    wire         cmd_ready;
    wire [63:0]  res_data;
    wire         res_valid;
    reg          res_ready = 1'b0;

    wire         cap_start;
    reg          cap_done = 1'b0;
    reg          cap_fail = 1'b0;
    wire         xf_start;
    wire         xf_fit;
    wire [7:0]   xf_rate;
    wire         xf_first;
    reg          xf_done = 1'b0;
    wire         fit_start;
    wire         fit_second;
    wire [11:0]  fit_offset;
    wire [23:0]  fit_rate;
    reg          fit_done = 1'b0;
    wire         pk_start;
    reg          pk_done = 1'b0;
    wire [LANES-1:0] en_lane;
    wire         en_xform;
    wire         en_cap;
    wire         en_mag;
    wire         en_fit;
    reg          tab_req = 1'b0;
    wire         tab_grant;
    reg          tab_busy = 1'b0;
    wire         busy;
    wire         buf_full;

    wire [9:0]   dop_bin = 10'h2a5;
    wire [30:0]  dop_energy = 31'h5a5a5a5a;
    wire [15:0]  fit_slope = 16'hbeef;
    wire [15:0]  fit_theta0 = 16'h1234;
    wire [7:0]   pk_valid = 8'b0011_1111;
    wire [79:0]  pk_phase;
    wire [63:0]  pk_rate;
    wire [191:0] pk_energy;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_peaks
            assign pk_phase[10 * g +: 10] = (g < 6) ? (10'd100 + 10'd37 * g) : 10'd0;
            assign pk_rate[8 * g +: 8] = (g < 6) ? (8'h80 + g) : 8'd0;
            assign pk_energy[24 * g +: 24] = (g < 6) ? (24'habc000 - 24'h111 * g) : 24'd0;
        end
    endgenerate

    always #4.235 clk = !clk;

    coho_sequencer #(.LANES(LANES)) u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .cmd_data(cmd_data),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .cap_start(cap_start),
        .cap_done(cap_done),
        .cap_fail(cap_fail),
        .xf_start(xf_start),
        .xf_fit(xf_fit),
        .xf_rate(xf_rate),
        .xf_first(xf_first),
        .xf_done(xf_done),
        .dop_bin(dop_bin),
        .dop_energy(dop_energy),
        .fit_start(fit_start),
        .fit_second(fit_second),
        .fit_offset(fit_offset),
        .fit_rate(fit_rate),
        .fit_done(fit_done),
        .fit_slope(fit_slope),
        .fit_theta0(fit_theta0),
        .pk_start(pk_start),
        .pk_done(pk_done),
        .pk_valid(pk_valid),
        .pk_phase(pk_phase),
        .pk_rate(pk_rate),
        .pk_energy(pk_energy),
        .en_lane(en_lane),
        .en_xform(en_xform),
        .en_cap(en_cap),
        .en_mag(en_mag),
        .en_fit(en_fit),
        .tab_req(tab_req),
        .tab_grant(tab_grant),
        .tab_busy(tab_busy),
        .busy(busy),
        .buf_full(buf_full)
    );

    integer errors = 0;
    integer cycle = 0;

    task fail(input [8*80-1:0] message);
        begin
            $display("FAIL %0s at cycle %0d", message, cycle);
            errors = errors + 1;
        end
    endtask

    // stub units
    integer cap_delay = 40;
    reg     cap_will_fail = 1'b0;
    integer xf_delay = 30;
    integer fit_delay = 25;
    integer pk_delay = 50;
    integer cap_timer = -1;
    integer xf_timer = -1;
    integer fit_timer = -1;
    integer pk_timer = -1;

    reg [7:0]  log_rate [0:255];
    reg        log_first [0:255];
    reg        log_fit [0:255];
    integer    xf_count = 0;
    reg        log_second [0:15];
    integer    fit_count = 0;
    integer    cap_count = 0;
    integer    pk_count = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        cap_done <= 1'b0;
        cap_fail <= 1'b0;
        xf_done <= 1'b0;
        fit_done <= 1'b0;
        pk_done <= 1'b0;
        if (!rst_n) begin
            cap_timer <= -1;
            xf_timer <= -1;
            fit_timer <= -1;
            pk_timer <= -1;
        end else begin
            if (cap_start) begin
                if (cap_timer >= 0) fail("cap_start while capturing");
                cap_timer <= cap_delay;
                cap_count <= cap_count + 1;
            end else if (cap_timer == 0) begin
                cap_timer <= -1;
                if (cap_will_fail) cap_fail <= 1'b1;
                else cap_done <= 1'b1;
            end else if (cap_timer > 0) begin
                cap_timer <= cap_timer - 1;
            end

            if (xf_start) begin
                if (xf_timer >= 0) fail("xf_start while transforming");
                xf_timer <= xf_delay;
                log_rate[xf_count] <= xf_rate;
                log_first[xf_count] <= xf_first;
                log_fit[xf_count] <= xf_fit;
                xf_count <= xf_count + 1;
            end else if (xf_timer == 0) begin
                xf_timer <= -1;
                xf_done <= 1'b1;
            end else if (xf_timer > 0) begin
                xf_timer <= xf_timer - 1;
            end

            if (fit_start) begin
                if (fit_timer >= 0) fail("fit_start while fitting");
                fit_timer <= fit_delay;
                log_second[fit_count] <= fit_second;
                fit_count <= fit_count + 1;
            end else if (fit_timer == 0) begin
                fit_timer <= -1;
                fit_done <= 1'b1;
            end else if (fit_timer > 0) begin
                fit_timer <= fit_timer - 1;
            end

            if (pk_start) begin
                if (pk_timer >= 0) fail("pk_start while scanning");
                pk_timer <= pk_delay;
                pk_count <= pk_count + 1;
            end else if (pk_timer == 0) begin
                pk_timer <= -1;
                pk_done <= 1'b1;
            end else if (pk_timer > 0) begin
                pk_timer <= pk_timer - 1;
            end
        end
    end

    // clock-gate enable rules: two cycles of enable before a start and after a done
    reg [1:0] cap_hist = 2'b00;
    reg [1:0] xf_hist = 2'b00;
    reg [1:0] mag_hist = 2'b00;
    reg [1:0] fit_hist = 2'b00;
    reg [1:0] cap_after = 2'b00;
    reg [1:0] xf_after = 2'b00;
    reg [1:0] mag_after = 2'b00;
    reg [1:0] fit_after = 2'b00;
    reg       xf_open = 1'b0;
    reg [7:0] held_rate;
    reg       held_first;
    reg       held_fit;

    always @(posedge clk) begin
        if (rst_n) begin
            if (en_lane != {LANES{en_xform}}) fail("lane enables differ from en_xform");
            if (cap_start && !(cap_hist == 2'b11 && en_cap)) fail("en_cap late for cap_start");
            if (xf_start && !(xf_hist == 2'b11 && en_xform)) fail("en_xform late for xf_start");
            if (xf_start && !(mag_hist == 2'b11 && en_mag)) fail("en_mag late for xf_start");
            if (pk_start && !(mag_hist == 2'b11 && en_mag)) fail("en_mag late for pk_start");
            if (fit_start && !(fit_hist == 2'b11 && en_fit)) fail("en_fit late for fit_start");
            if (cap_after != 2'b00 && !en_cap) fail("en_cap dropped after done");
            if (xf_after != 2'b00 && !(en_xform && en_mag)) fail("en_xform dropped after done");
            if (mag_after != 2'b00 && !en_mag) fail("en_mag dropped after done");
            if (fit_after != 2'b00 && !en_fit) fail("en_fit dropped after done");
            if ((cap_timer >= 0 || cap_done || cap_fail) && !en_cap) fail("capture busy without en_cap");
            if ((xf_timer >= 0 || xf_done) && !(en_xform && en_mag)) fail("transform busy without enable");
            if ((pk_timer >= 0 || pk_done) && !en_mag) fail("peak scan without en_mag");
            if ((fit_timer >= 0 || fit_done) && !en_fit) fail("fit busy without en_fit");
            if (xf_start) begin
                xf_open <= 1'b1;
                held_rate <= xf_rate;
                held_first <= xf_first;
                held_fit <= xf_fit;
            end else if (xf_open) begin
                if (xf_rate != held_rate || xf_first != held_first || xf_fit != held_fit) begin
                    fail("transform controls changed during a bin");
                end
                if (xf_done) xf_open <= 1'b0;
            end
        end
        cap_hist <= {cap_hist[0], en_cap};
        xf_hist <= {xf_hist[0], en_xform};
        mag_hist <= {mag_hist[0], en_mag};
        fit_hist <= {fit_hist[0], en_fit};
        cap_after <= (cap_done || cap_fail) ? 2'b11 : {cap_after[0], 1'b0};
        xf_after <= xf_done ? 2'b11 : {xf_after[0], 1'b0};
        mag_after <= (xf_done || pk_done) ? 2'b11 : {mag_after[0], 1'b0};
        fit_after <= fit_done ? 2'b11 : {fit_after[0], 1'b0};
    end

    // arbitration rules
    always @(posedge clk) begin
        if (rst_n) begin
            if (tab_grant && (busy || u_dut.start)) fail("grant during or at a command start");
            if (u_dut.start && tab_busy) fail("command started during a granted access");
            if (!tab_grant && !busy && !u_dut.start) fail("grant withheld while idle");
        end
    end

    // command and result bookkeeping
    reg [63:0] expect_queue [0:255];
    integer    expect_head = 0;
    integer    expect_tail = 0;
    integer    accepted = 0;
    integer    completed = 0;
    integer    records_taken = 0;
    integer    taken_in_command = 0;
    integer    count_queue [0:255];
    integer    count_tail = 0;
    integer    ready_percent = 100;
    integer    cover_buffered = 0;
    integer    cover_double_ready = 0;
    reg        ready_before = 1'b0;
    reg        res_valid_seen = 1'b0;
    reg [63:0] res_data_seen;

    always @(posedge clk) begin
        if (rst_n) begin
            if (u_dut.start && accepted - completed != 1) fail("command started before the last record was taken");
            if (busy && buf_full) cover_buffered = cover_buffered + 1;
            if (cmd_ready && ready_before) cover_double_ready = cover_double_ready + 1;
            ready_before <= cmd_ready;
            if (cmd_ready && accepted - completed >= 2) fail("cmd_ready with a full buffer");
            if (cmd_valid && cmd_ready) accepted = accepted + 1;
            if (accepted - completed > 2) fail("more than one command buffered");
            if (buf_full && cmd_ready && !u_dut.start) fail("cmd_ready while buf_full");
            if (res_valid_seen && !(res_valid && res_data == res_data_seen)) fail("record changed before transfer");
            if (res_valid && res_ready) begin
                res_valid_seen <= 1'b0;
                if (expect_head == expect_tail) begin
                    fail("unexpected record");
                end else if (res_data !== expect_queue[expect_head]) begin
                    $display("FAIL record %h expected %h", res_data, expect_queue[expect_head]);
                    errors = errors + 1;
                end
                expect_head = expect_head + 1;
                records_taken = records_taken + 1;
                taken_in_command = taken_in_command + 1;
                if (taken_in_command == count_queue[completed]) begin
                    completed = completed + 1;
                    taken_in_command = 0;
                end
            end else begin
                res_valid_seen <= res_valid;
                res_data_seen <= res_data;
            end
        end else begin
            res_valid_seen <= 1'b0;
            accepted = completed;
            taken_in_command = 0;
            if (cmd_ready || res_valid) fail("handshake high during reset");
        end
        res_ready <= ($urandom % 100) < ready_percent;
    end

    task expect_record(input [63:0] record);
        begin
            expect_queue[expect_tail] = record;
            expect_tail = expect_tail + 1;
        end
    endtask

    task expect_search(input [3:0] tag);
        integer r;
        begin
            count_queue[count_tail] = 8;
            count_tail = count_tail + 1;
            for (r = 0; r < 8; r = r + 1) begin
                expect_record({4'd1, tag, r[2:0], pk_valid[r], pk_rate[8 * r +: 8], pk_phase[10 * r +: 10], 10'd0,
                               pk_energy[24 * r +: 24]});
            end
        end
    endtask

    task expect_fit(input [3:0] tag);
        begin
            count_queue[count_tail] = 1;
            count_tail = count_tail + 1;
            expect_record({4'd2, tag, dop_bin, fit_slope, fit_theta0, dop_energy[30:17]});
        end
    endtask

    task expect_error(input [3:0] tag, input [3:0] code);
        begin
            count_queue[count_tail] = 1;
            count_tail = count_tail + 1;
            expect_record({4'd15, tag, code, 52'd0});
        end
    endtask

    task send(input [47:0] command);
        begin
            @(negedge clk);
            cmd_data = command;
            cmd_valid = 1'b1;
            @(posedge clk);
            while (!cmd_ready) @(posedge clk);
            @(negedge clk);
            cmd_valid = 1'b0;
            cmd_data = 48'hx;
        end
    endtask

    task drain(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((expect_head != expect_tail || busy || buf_full) && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (waited >= limit) fail("records not delivered");
            repeat (4) @(posedge clk);
        end
    endtask

    integer i;
    integer xf_before;
    integer fit_before;
    integer start_cycle;

    initial begin
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // search of three bins from -2
        xf_before = xf_count;
        expect_search(4'h5);
        send({4'd1, 4'h5, 24'habcdef, 8'd3, 8'hfe});
        drain(2000);
        if (xf_count - xf_before != 3) fail("search ran the wrong number of bins");
        if (log_rate[xf_before] != 8'hfe || log_rate[xf_before + 1] != 8'hff || log_rate[xf_before + 2] != 8'h00)
            fail("search rate sequence");
        if (!log_first[xf_before] || log_first[xf_before + 1] || log_first[xf_before + 2]) fail("xf_first");
        if (log_fit[xf_before]) fail("xf_fit in a search");
        if (pk_count != 1 || cap_count != 1) fail("search schedule");

        // fit
        xf_before = xf_count;
        fit_before = fit_count;
        expect_fit(4'h9);
        send({4'd2, 4'h9, 4'hf, 24'h876543, 12'h1a5});
        @(posedge fit_start);
        #1;
        if (fit_offset != 12'h1a5 || fit_rate != 24'h876543) fail("fit fields");
        drain(2000);
        if (fit_count - fit_before != 2 || log_second[fit_before] || !log_second[fit_before + 1])
            fail("fit rereads");
        if (xf_count - xf_before != 1 || !log_fit[xf_before]) fail("fit transform");
        if (cap_count != 1) fail("fit captured");

        // errors
        expect_error(4'h1, 4'd1);
        send({4'd0, 4'h1, 40'd0});
        expect_error(4'h2, 4'd1);
        send({4'd3, 4'h2, 40'hffffffffff});
        expect_error(4'h3, 4'd1);
        send({4'd15, 4'h3, 40'd0});
        expect_error(4'h4, 4'd2);
        send({4'd1, 4'h4, 24'd0, 8'd0, 8'd7});
        drain(200);
        if (cap_count != 1) fail("error command captured");

        // capture ended by a front-end reset
        cap_will_fail = 1'b1;
        expect_error(4'h6, 4'd3);
        send({4'd1, 4'h6, 24'd0, 8'd4, 8'd0});
        drain(500);
        cap_will_fail = 1'b0;
        if (xf_timer >= 0 || pk_count != 1) fail("work after a failed capture");

        // back-to-back commands under back-pressure
        ready_percent = 20;
        expect_search(4'ha);
        expect_fit(4'hb);
        expect_error(4'hc, 4'd1);
        expect_search(4'hd);
        send({4'd1, 4'ha, 24'd0, 8'd2, 8'h7f});
        send({4'd2, 4'hb, 40'h123456789a});
        send({4'd7, 4'hc, 40'd0});
        send({4'd1, 4'hd, 24'd0, 8'd255, 8'h10});
        drain(50000);
        ready_percent = 100;

        // commands wait for a granted access
        @(negedge clk);
        tab_busy = 1'b1;
        expect_error(4'he, 4'd1);
        send({4'd9, 4'he, 40'd0});
        repeat (20) @(posedge clk);
        if (busy || !buf_full) fail("command started during tab_busy");
        @(negedge clk);
        tab_busy = 1'b0;
        drain(100);

        // core reset in the middle of a search, then a command in the first ready cycle
        send({4'd1, 4'h7, 24'd0, 8'd5, 8'd0});
        @(posedge xf_start);
        @(posedge xf_start);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (24) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        if (res_valid) fail("record after reset");
        start_cycle = cycle;
        expect_error(4'h8, 4'd2);
        send({4'd1, 4'h8, 24'd0, 8'd0, 8'd0});
        if (cycle - start_cycle > 2) fail("cmd_ready late after reset");
        drain(200);

        $display("sequencer: %0d records checked, %0d cycles with a command buffered behind a running one",
                 records_taken, cover_buffered);
        if (cover_buffered == 0 || cover_double_ready == 0) fail("buffer cases not reached");
        if (expect_head != expect_tail) fail("records missing");
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS tb_sequencer");
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL time-out");
    end

endmodule
