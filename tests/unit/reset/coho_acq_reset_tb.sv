`timescale 1ns / 1ps

// synchronous SRAM inputs, checked against the clock of their port
module coho_sram_pin_check #(
    parameter int WIDTH = 1
) (
    input logic             clock,
    input logic             enable,
    input logic             write,
    input logic [WIDTH-1:0] pins,
    input logic             reset_n,
    input logic             report
);

    realtime edge_time = -1.0;
    realtime pending_time = -1.0;
    bit armed = 1'b0;
    bit accessing = 1'b0;
    bit writing = 1'b0;
    int changes = 0;
    int between_edges = 0;
    int writes = 0;
    int write_hits = 0;
    string name;

    initial begin
        name = $sformatf("%m");
    end

    // A change is judged once its time step has passed, because the clock edge can come later in the same step
    // (clock buffers of a netlist).
    function automatic void judge();
        if (pending_time >= 0.0 && pending_time != $realtime) begin
            between_edges++;
            coho_acq_reset_tb.pin_faults++;
            if (between_edges <= 3) begin
                $display("BENCH FAIL at %0.3f ns: %s inputs changed between clock edges", pending_time, name);
            end
            pending_time = -1.0;
        end
    endfunction

    always @(posedge clock) begin
        judge();
        if (writing) begin
            writes++;
        end
        edge_time = $realtime;
        armed = 1'b1;
        if (pending_time == $realtime) begin
            pending_time = -1.0;
        end
        accessing = enable;
        writing = enable && write;
    end

    // the access presented for the next edge is the one set up in an edge's own time step
    always @(pins or enable or write) begin
        if (armed) begin
            judge();
            changes++;
            if ($realtime == edge_time) begin
                accessing = enable;
                writing = enable && write;
            end else begin
                pending_time = $realtime;
            end
        end
    end

    always @(negedge reset_n) begin
        if (armed && $realtime != edge_time) begin
            if (accessing) begin
                coho_acq_reset_tb.access_hits++;
            end
            if (writing) begin
                write_hits++;
                coho_acq_reset_tb.write_hits++;
            end
        end
    end

    always @(posedge report) begin
        judge();
        $display("pin check %s: %0d changes, %0d writes, %0d resets inside a write, %0d changes between edges",
                 name, changes, writes, write_hits, between_edges);
    end

endmodule

module coho_acq_reset_tb;

    localparam real FE_PERIOD = 48.876;
    localparam real REG_PERIOD = 40.0;
    localparam real RESET_MIN = 200.0;

    // The interface gives no bound for a ready to rise after a release, which crosses two synchronizers, so
    // s_axis_tready is allowed six clk_fe edges and cmd_ready eight clk_core edges.
    localparam int READY_EDGES = 6;
    localparam int COMMAND_EDGES = 8;
    localparam int REGISTER_LIMIT = 100;
    localparam int PRINT_LIMIT = 20;

    localparam logic [13:0] ADDR_ID = 14'h0000;
    localparam logic [13:0] ADDR_LAG = 14'h0001;
    localparam logic [13:0] ADDR_STATUS = 14'h0002;
    localparam logic [13:0] BASE_SMP0 = 14'h0400;
    localparam logic [13:0] BASE_SMP1 = 14'h0600;
    localparam logic [13:0] BASE_WRK = 14'h0800;
    localparam logic [13:0] BASE_CSP = 14'h1000;
    localparam logic [13:0] BASE_SRF = 14'h1400;
    localparam logic [13:0] BASE_CHP = 14'h1800;
    localparam logic [13:0] BASE_TWD = 14'h1C00;
    localparam logic [2:0] BRIDGE_LOAD = 3'd2;

    // run configuration
    real core_period = 8.47;
    string test_name = "release_order";
    int seed = 1;

    // ports, every reset asserted from power-up
    logic clk_core = 1'b0;
    logic clk_fe = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_fe_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic [15:0] s_axis_tdata = 16'd0;
    logic s_axis_tvalid = 1'b1;
    wire s_axis_tready;
    logic [47:0] cmd_data = 48'd0;
    logic cmd_valid = 1'b0;
    wire cmd_ready;
    wire [63:0] res_data;
    wire res_valid;
    logic res_ready = 1'b1;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [13:0] reg_addr = 14'd0;
    logic [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire reg_ack;
    wire reg_err;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = 8'd0;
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

    // failures and progress
    int error_count = 0;
    int printed_count = 0;
    int pin_faults = 0;
    int write_hits = 0;
    int access_hits = 0;
    logic report = 1'b0;
    string step_name = "power-up";
    real deadline = 5000.0;

    function automatic void fail(input string message);
        error_count++;
        printed_count++;
        if (printed_count <= PRINT_LIMIT) begin
            $display("BENCH FAIL at %0.3f ns [%s] %s", $realtime, step_name, message);
        end
    endfunction

    function automatic void note(input string message);
        $display("%0.1f ns [%s] %s", $realtime, step_name, message);
    endfunction

    task automatic finish_bench();
        report = 1'b1;
        #1.0;
        if (printed_count > PRINT_LIMIT) begin
            $display("%0d more failures not printed", printed_count - PRINT_LIMIT);
        end
        if (error_count + pin_faults == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failures and %0d SRAM input changes between edges in %s", error_count,
                     pin_faults, test_name);
        end
        $finish;
    endtask

    task automatic step(input string name, input real budget_us);
        step_name = name;
        deadline = $realtime + budget_us * 1000.0;
    endtask

    initial begin : watchdog
        forever begin
            #1000.0;
            if ($realtime > deadline) begin
                fail("watchdog: step did not finish in its budget");
                finish_bench();
            end
        end
    end

    // clocks, the slow ones started at a phase that follows the seed
    function automatic real start_phase(input int salt, input real period);
        int value;
        if (!$value$plusargs("seed=%d", value)) begin
            value = 1;
        end
        return ((value * 7919 + salt * 104729) % 997) * period / 997.0;
    endfunction

    // clk_core can be held low and then stepped one edge at a time
    bit core_held = 1'b0;
    int core_steps = 0;
    int core_cycle = 0;

    initial begin : core_clock
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.47;
        end
        forever begin
            #(core_period / 2.0);
            if (!core_held || clk_core) begin
                clk_core = ~clk_core;
            end else if (core_steps > 0) begin
                core_steps--;
                clk_core = 1'b1;
            end
        end
    end

    always @(posedge clk_core) begin
        core_cycle++;
    end

    initial begin : fe_clock
        #(start_phase(1, FE_PERIOD));
        forever begin
            #(FE_PERIOD / 2.0);
            clk_fe = ~clk_fe;
        end
    end

    initial begin : reg_clock
        #(start_phase(2, REG_PERIOD));
        forever begin
            #(REG_PERIOD / 2.0);
            clk_reg = ~clk_reg;
        end
    end

    // sample source, random and never paused unless a test records the transfers
    bit stream_recorded = 1'b0;
    int accepted_count = 0;
    logic [15:0] accepted [64];

    always @(negedge clk_fe) begin
        if (!stream_recorded) begin
            s_axis_tdata = 16'($urandom);
        end
    end

    always @(posedge clk_fe) begin
        if (stream_recorded && s_axis_tvalid && s_axis_tready) begin
            if (accepted_count < 64) begin
                accepted[accepted_count] = s_axis_tdata;
            end
            accepted_count++;
        end
    end

    // s_axis_tready against both resets, sampled between clk_fe edges
    int fe_edges_free = 0;
    int fe_edges_core_low = 0;
    int fe_edges_fe_free = 0;
    bit core_reset_seen = 1'b1;
    bit ready_up = 1'b0;
    int ready_rises = 0;
    int ready_first = 1000;
    int ready_last = 0;
    int early_ready = 0;
    bit fifo_held = 1'b0;

    // a reset counts from the time step after its fall, which the design needs to act on it
    real core_fall_time = 0.0;
    real fe_fall_time = 0.0;

    always @(negedge rst_core_n) begin
        core_fall_time = $realtime;
        fe_edges_core_low = 0;
        core_reset_seen = !rst_fe_n;
        ready_up = 1'b0;
    end

    always @(negedge rst_fe_n) begin
        fe_fall_time = $realtime;
        ready_up = 1'b0;
        if (!rst_core_n) begin
            core_reset_seen = 1'b1;
        end
    end

    always @(posedge clk_fe) begin
        fe_edges_free = (rst_core_n && rst_fe_n) ? fe_edges_free + 1 : 0;
        fe_edges_fe_free = rst_fe_n ? fe_edges_fe_free + 1 : 0;
        fe_edges_core_low++;
        if (!rst_core_n && fe_edges_core_low > READY_EDGES) begin
            core_reset_seen = 1'b1;
        end
    end

    // A core reset asserted alone reaches the front end through its synchronizer, so s_axis_tready may stay
    // high for READY_EDGES edges after it. Once the front end has been in reset too, it may not.
    always @(negedge clk_fe) begin
        if (s_axis_tready) begin
            if (!rst_fe_n && $realtime > fe_fall_time) begin
                fail("s_axis_tready high while rst_fe_n is low");
            end else if (!rst_core_n && core_reset_seen) begin
                early_ready++;
                fail($sformatf("s_axis_tready high after clk_fe edge %0d from the front-end release, rst_core_n low",
                               fe_edges_fe_free));
            end else if (rst_core_n && !ready_up) begin
                ready_up = 1'b1;
                ready_rises++;
                ready_first = (fe_edges_free < ready_first) ? fe_edges_free : ready_first;
                ready_last = (fe_edges_free > ready_last) ? fe_edges_free : ready_last;
            end
        end else if (rst_core_n && rst_fe_n && fe_edges_free > READY_EDGES && !fifo_held) begin
            fail($sformatf("s_axis_tready low %0d clk_fe edges after both resets ended", fe_edges_free));
        end
    end

    // command and result ports against the core reset
    int core_edges_free = 0;
    int command_rises = 0;
    int command_last = 0;
    bit command_up = 1'b0;
    bit records_allowed = 1'b0;

    always @(negedge rst_core_n) begin
        command_up = 1'b0;
    end

    always @(posedge clk_core) begin
        core_edges_free = rst_core_n ? core_edges_free + 1 : 0;
    end

    always @(negedge clk_core) begin
        if (!rst_core_n && $realtime > core_fall_time && (cmd_ready || res_valid)) begin
            fail($sformatf("cmd_ready %0d res_valid %0d while rst_core_n is low", cmd_ready, res_valid));
        end
        if (rst_core_n && res_valid && !records_allowed) begin
            fail($sformatf("result record %h from a command that a core reset ended", res_data));
        end
        if (rst_core_n && cmd_ready && !command_up) begin
            command_up = 1'b1;
            command_rises++;
            command_last = (core_edges_free > command_last) ? core_edges_free : command_last;
        end
        if (rst_core_n && !cmd_valid && !command_up && core_edges_free == COMMAND_EDGES) begin
            fail($sformatf("cmd_ready low %0d clk_core edges after the core reset ended", COMMAND_EDGES));
        end
    end

    // register host, one access at a time
    real request_time = 0.0;
    real ack_time = 0.0;

    always @(posedge reg_ack) begin
        ack_time = $realtime;
    end

    task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit err);
        int waited;
        @(negedge clk_reg);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        request_time = $realtime;
        waited = 0;
        while (!reg_ack && waited < REGISTER_LIMIT) begin
            @(negedge clk_reg);
            waited++;
        end
        if (!reg_ack) begin
            fail($sformatf("no reg_ack for address %h within %0d clk_reg cycles", address, REGISTER_LIMIT));
        end
        rdata = reg_rdata;
        err = reg_err;
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && waited < REGISTER_LIMIT) begin
            @(negedge clk_reg);
            waited++;
        end
        if (reg_ack) begin
            fail("reg_ack did not fall after reg_req fell");
        end
    endtask

    task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit err;
        reg_access(1'b1, address, data, rdata, err);
        if (err) begin
            fail($sformatf("write of %h refused", address));
        end
    endtask

    task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
        bit err;
        reg_access(1'b0, address, 32'd0, data, err);
        if (err) begin
            fail($sformatf("read of %h refused", address));
        end
    endtask

    task automatic check_word(input logic [13:0] address, input logic [31:0] expected, input string label);
        logic [31:0] data;
        reg_read(address, data);
        if (data != expected) begin
            fail($sformatf("%s word %h reads %h, expected %h", label, address, data, expected));
        end
    endtask

    task automatic offer_command(input logic [47:0] command, output int taken_cycle);
        int waited;
        @(negedge clk_core);
        cmd_data = command;
        cmd_valid = 1'b1;
        waited = 0;
        while (!cmd_ready && waited < 1000) begin
            @(negedge clk_core);
            waited++;
        end
        if (!cmd_ready) begin
            fail("command not taken");
        end
        taken_cycle = core_cycle + 1;
        @(negedge clk_core);
        cmd_valid = 1'b0;
        cmd_data = 48'd0;
    endtask

    task automatic send_command(input logic [47:0] command);
        int taken_cycle;
        offer_command(command, taken_cycle);
    endtask

    task automatic wait_fe(input int edges);
        repeat (edges) @(posedge clk_fe);
    endtask

    task automatic wait_core(input int edges);
        repeat (edges) @(posedge clk_core);
    endtask

    task automatic wait_idle_ports();
        wait_fe(READY_EDGES + 2);
        if (!s_axis_tready) begin
            fail("s_axis_tready low after the resets ended");
        end
        if (!cmd_ready) begin
            fail("cmd_ready low after the resets ended");
        end
    endtask

    // every reset from power-up, released together after the minimum length
    task automatic power_up();
        #(RESET_MIN + 20.0 + $urandom_range(300) / 10.0);
        rst_reg_n = 1'b1;
        rst_fe_n = 1'b1;
        rst_core_n = 1'b1;
        wait_idle_ports();
    endtask

    // release order
    task automatic release_trial(input bit front_first, input real first, input real gap);
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        #(first);
        if (front_first) begin
            rst_fe_n = 1'b1;
        end else begin
            rst_core_n = 1'b1;
        end
        #(gap);
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        wait_idle_ports();
    endtask

    task automatic test_release_order();
        real first;
        real gap;
        step("power-up, front end first", 5.0);
        #(RESET_MIN);
        rst_reg_n = 1'b1;
        rst_fe_n = 1'b1;
        #(700.0);
        rst_core_n = 1'b1;
        wait_idle_ports();

        for (int trial = 0; trial < 10; trial++) begin
            step($sformatf("front end first, trial %0d", trial), 5.0);
            #(100.0 + $urandom_range(4000) / 10.0);
            first = RESET_MIN + $urandom_range(1500) / 10.0;
            gap = (trial % 2 == 0) ? $urandom_range(1000) / 10.0 : 100.0 + $urandom_range(7000) / 10.0;
            release_trial(1'b1, first, gap);
        end

        for (int trial = 0; trial < 6; trial++) begin
            step($sformatf("core first, trial %0d", trial), 5.0);
            #(100.0 + $urandom_range(4000) / 10.0);
            first = RESET_MIN + $urandom_range(1500) / 10.0;
            gap = (trial % 2 == 0) ? $urandom_range(1000) / 10.0 : 100.0 + $urandom_range(7000) / 10.0;
            release_trial(1'b0, first, gap);
        end

        step("summary", 1.0);
        note($sformatf("s_axis_tready rose %0d times, %0d to %0d clk_fe edges after the later release",
                       ready_rises, ready_first, ready_last));
        note($sformatf("cmd_ready rose %0d times, at most %0d clk_core edges after the core release",
                       command_rises, command_last));
    endtask

    // register writes with a core reset swept across their lifetime
    task automatic core_reset_after_request(input real offset);
        @(posedge reg_req);
        #(offset);
        rst_core_n = 1'b0;
        #(RESET_MIN + $urandom_range(300) / 10.0);
        rst_core_n = 1'b1;
    endtask

    task automatic sweep_writes(input string label, input logic [13:0] address);
        logic [13:0] neighbour;
        logic [31:0] kept;
        logic [31:0] value;
        real lifetime;
        int trials;
        int hits_before;
        step({"sweep ", label}, 200.0);
        neighbour = address ^ 14'd1;
        kept = $urandom;
        reg_write(neighbour, kept);
        reg_write(address, $urandom);
        lifetime = ack_time - request_time;
        trials = 0;
        hits_before = write_hits;
        // steps of 0.37 core periods put two or three resets into every core cycle
        for (real offset = 0.0; offset <= lifetime; offset += core_period * 0.37) begin
            value = $urandom;
            fork
                reg_write(address, value);
                core_reset_after_request(offset);
            join
            check_word(address, value, label);
            check_word(neighbour, kept, label);
            trials++;
        end
        note($sformatf("%0d resets over %0.1f ns from the request to reg_ack, %0d inside the write at the macro",
                       trials, lifetime, write_hits - hits_before));
        if (write_hits == hits_before) begin
            fail("no core reset fell inside the write's cycle at the macro");
        end
    endtask

    task automatic test_memory_pins();
        step("power-up", 5.0);
        power_up();
        sweep_writes("SMP0", BASE_SMP0 + 14'($urandom_range(1, 511)));
        sweep_writes("SMP1", BASE_SMP1 + 14'($urandom_range(1, 511)));
        for (int bank = 0; bank < 4; bank++) begin
            sweep_writes($sformatf("WRK%0d", bank), BASE_WRK + 14'(256 * bank) + 14'($urandom_range(1, 255)));
        end
        sweep_writes("CSP", BASE_CSP + 14'($urandom_range(2, 1023)));
        sweep_writes("SRF", BASE_SRF + 14'($urandom_range(2, 1023)));
        sweep_writes("CHP", BASE_CHP + 14'($urandom_range(2, 127)));
        sweep_writes("TWD", BASE_TWD + 14'($urandom_range(2, 511)));
    endtask

    // core resets inside running commands
    logic [13:0] guard_address [6];
    logic [31:0] guard_value [6];

    task automatic write_guards();
        guard_address[0] = BASE_CSP + 14'(2 * $urandom_range(511));
        guard_address[2] = BASE_CHP + 14'(2 * $urandom_range(63));
        guard_address[4] = BASE_TWD + 14'(2 * $urandom_range(255));
        for (int i = 0; i < 6; i += 2) begin
            guard_address[i + 1] = guard_address[i] + 14'd1;
        end
        foreach (guard_address[i]) begin
            guard_value[i] = $urandom;
            reg_write(guard_address[i], guard_value[i]);
        end
        reg_write(ADDR_LAG, 32'd3);
    endtask

    task automatic check_after_reset();
        logic [31:0] data;
        wait_idle_ports();
        reg_read(ADDR_STATUS, data);
        if (data[2:0] != 3'd0) begin
            fail($sformatf("STATUS reads %h after a core reset", data));
        end
        reg_read(ADDR_LAG, data);
        if (data[4:0] != 5'd1) begin
            fail($sformatf("LAG reads %0d after a core reset, not 1", data[4:0]));
        end
        foreach (guard_address[i]) begin
            check_word(guard_address[i], guard_value[i], "table");
        end
        reg_write(ADDR_LAG, 32'd3);
    endtask

    task automatic pulse_core_reset(input real offset);
        #(offset);
        rst_core_n = 1'b0;
        #(RESET_MIN + $urandom_range(300) / 10.0);
        rst_core_n = 1'b1;
    endtask

    task automatic wait_capture_end();
        logic [31:0] status;
        wait_fe(2040);
        do begin
            reg_read(ADDR_STATUS, status);
        end while (status[2]);
    endtask

    function automatic logic [47:0] search_command(input int count);
        return {4'd1, 4'($urandom), 24'd0, 8'(count), 8'($urandom)};
    endfunction

    function automatic logic [47:0] fit_command();
        return {4'd2, 4'($urandom), 4'd0, 24'($urandom_range(2000)), 12'($urandom)};
    endfunction

    // One try starts a command and resets the core a number of cycles after the command or the capture end,
    // moved by a random cycle, because the surface is written only in every second cycle.
    task automatic engine_reset(input string label, input bit search, input int cycles, input bit need_write);
        int writes_before;
        int accesses_before;
        bit hit;
        int tries;
        string kind;
        kind = "access";
        if (need_write) begin
            kind = "write";
        end
        step(label, 3000.0);
        hit = 1'b0;
        tries = 0;
        while (tries < 12 && !hit) begin
            writes_before = write_hits;
            accesses_before = access_hits;
            send_command(search ? search_command(1) : fit_command());
            if (search) begin
                wait_capture_end();
            end
            wait_core(cycles + $urandom_range(1));
            pulse_core_reset(0.5 + $urandom_range(700) / 100.0);
            hit = need_write ? write_hits != writes_before : access_hits != accesses_before;
            check_after_reset();
            tries++;
        end
        note($sformatf("%0d resets, the last inside an SRAM %s", tries, kind));
        if (!hit) begin
            fail($sformatf("no core reset of %0d fell inside an SRAM %s", tries, kind));
        end
    endtask

    // The capture writes one word every second clk_fe cycle, in one core cycle, so searches are started and
    // reset at a random core cycle until a reset falls inside such a write.
    task automatic capture_reset(input string label, input int first_edge, input int spread);
        int tries;
        int hits_before;
        step(label, 3000.0);
        hits_before = write_hits;
        tries = 0;
        while (write_hits == hits_before && tries < 80) begin
            send_command(search_command(1));
            wait_fe(first_edge + $urandom_range(spread));
            wait_core(1 + $urandom_range(11));
            pulse_core_reset(0.5 + $urandom_range(700) / 100.0);
            check_after_reset();
            tries++;
        end
        note($sformatf("%0d searches reset in their capture", tries));
        if (write_hits == hits_before) begin
            fail("no core reset fell inside a capture write");
        end
    endtask

    task automatic test_engine_pins();
        logic [31:0] id;
        int lanes;
        int bin_cycles;
        int fit_cycles;
        step("power-up", 10.0);
        power_up();
        reg_read(ADDR_ID, id);
        lanes = (id[7:0] == 8'd2) ? 2 : 1;
        bin_cycles = (lanes == 2) ? 6064 : 10928;
        fit_cycles = (lanes == 2) ? 3400 : 5700;
        write_guards();

        // capture into each sample bank
        capture_reset("capture into SMP0", 16, 40);
        capture_reset("capture into SMP1", 540, 400);

        engine_reset("transform", 1'b1, $urandom_range(200, bin_cycles - 2000), 1'b0);

        // The surface update fills about the first 560 cycles of pass 19, which ends the rate bin.
        engine_reset("surface update", 1'b1, bin_cycles - 780, 1'b1);

        engine_reset("fit, first reread", 1'b0, fit_cycles / 14, 1'b1);
        engine_reset("fit, transform", 1'b0, fit_cycles / 2, 1'b0);
        engine_reset("fit, second reread", 1'b0, fit_cycles - 600, 1'b0);
    endtask

    // no component of -128, which the front end stores as -127
    function automatic logic [15:0] sample_word(input int index);
        logic [7:0] in_phase;
        logic [7:0] quadrature;
        in_phase = 8'(index * 5 + 1);
        quadrature = 8'(index * 11 + 7);
        if (in_phase == 8'h80) begin
            in_phase = 8'h7F;
        end
        if (quadrature == 8'h80) begin
            quadrature = 8'h7F;
        end
        return {quadrature, in_phase};
    endfunction

    task automatic offer_samples(input bit valid, input int edges);
        repeat (edges) begin
            @(negedge clk_fe);
            s_axis_tdata = sample_word(accepted_count);
            s_axis_tvalid = valid;
        end
    endtask

    // With clk_core held, nothing leaves the sample FIFO except at the single edges that the test applies. Once
    // s_axis_tready has fallen on the refilled FIFO, it must stay low whatever s_axis_tvalid does.
    task automatic test_fifo_full();
        int low_edges;
        int waited;
        int filled;
        int stepped;
        int taken_before;
        int rises;
        step("power-up", 10.0);
        power_up();

        // a pause of 20 clk_fe edges after the search, so the first sample sent is A[0]
        step("capture open", 20.0);
        @(negedge clk_fe);
        s_axis_tvalid = 1'b0;
        stream_recorded = 1'b1;
        accepted_count = 0;
        send_command(search_command(1));
        offer_samples(1'b0, 20);

        step("fill, clk_core held", 20.0);
        fifo_held = 1'b1;
        @(negedge clk_core);
        core_held = 1'b1;
        low_edges = 0;
        waited = 0;
        while (low_edges < 8 && waited < 60) begin
            offer_samples(1'b1, 1);
            low_edges = s_axis_tready ? 0 : low_edges + 1;
            waited++;
        end
        filled = accepted_count;
        if (low_edges < 8) begin
            fail("s_axis_tready did not stay low with clk_core held");
        end

        step("single clk_core edges", 20.0);
        for (int edge_index = 0; edge_index < 8; edge_index++) begin
            core_steps = 1;
            offer_samples(1'b1, 8);
        end
        stepped = accepted_count - filled;
        offer_samples(1'b1, 10);
        if (s_axis_tready) begin
            fail("s_axis_tready high 10 clk_fe edges after the last clk_core edge");
        end

        // with nothing drained, a pause in the stream may not open the port again
        step("stream paused, clk_core held", 20.0);
        taken_before = accepted_count;
        rises = 0;
        for (int edge_index = 0; edge_index < 16; edge_index++) begin
            offer_samples(edge_index >= 3, 1);
            if (s_axis_tready) begin
                rises++;
            end
        end
        if (rises != 0 || accepted_count != taken_before) begin
            fail($sformatf("s_axis_tready high in %0d clk_fe cycles and %0d samples taken after it fell on a full FIFO",
                           rises, accepted_count - taken_before));
        end

        step("drain", 20.0);
        core_held = 1'b0;
        waited = 0;
        while (!s_axis_tready && waited < 20) begin
            offer_samples(1'b1, 1);
            waited++;
        end
        fifo_held = 1'b0;
        while (accepted_count < 64) begin
            offer_samples(1'b1, 1);
        end
        offer_samples(1'b0, 20);

        // the search is ended by a core reset, which keeps the sample banks
        step("stored samples", 50.0);
        pulse_core_reset($urandom_range(700) / 100.0);
        wait_idle_ports();
        for (int word = 0; word < 32; word++) begin
            check_word(BASE_SMP0 + 14'(word), {accepted[2 * word + 1], accepted[2 * word]}, "SMP0");
        end
        note($sformatf("%0d samples filled the FIFO with clk_core held and %0d followed 8 single edges", filled,
                       stepped));
    endtask

    task automatic take_error_record(input logic [47:0] command, input int taken_cycle, output int latency);
        int waited;
        waited = 0;
        while (!res_valid && waited < 200) begin
            @(negedge clk_core);
            waited++;
        end
        latency = core_cycle - taken_cycle;
        if (!res_valid) begin
            fail("no error record");
        end else if (res_data != {4'd15, command[43:40], 4'd1, 52'd0}) begin
            fail($sformatf("record %h for command %h", res_data, command));
        end
        @(negedge clk_core);
    endtask

    // An access that is granted stays open for its memory cycle, so a command taken after the decision must wait
    // for it. Error commands return their record a fixed number of cycles after they start.
    task automatic test_held_command();
        logic [13:0] address;
        logic [31:0] value;
        logic [31:0] data;
        logic [47:0] command;
        bit refused;
        int taken_cycle;
        int latency;
        int idle_latency;
        int refusals;
        int first_granted;
        step("power-up", 10.0);
        power_up();
        records_allowed = 1'b1;
        address = BASE_SMP0 + 14'($urandom_range(511));
        value = $urandom;
        reg_write(address, value);

        step("command alone", 5.0);
        command = {4'd3, 4'($urandom), 40'd0};
        offer_command(command, taken_cycle);
        take_error_record(command, taken_cycle, idle_latency);

        // one core cycle later in each try, until a try after a refused one is granted
        refusals = 0;
        first_granted = -1;
        for (int offset = 0; offset < 60 && first_granted < 0; offset++) begin
            step($sformatf("command %0d clk_core cycles after reg_req", offset), 5.0);
            command = {4'd3, 4'($urandom), 40'd0};
            fork
                reg_access(1'b0, address, 32'd0, data, refused);
                begin
                    @(posedge reg_req);
                    wait_core(offset);
                    offer_command(command, taken_cycle);
                    take_error_record(command, taken_cycle, latency);
                end
            join
            if (refused) begin
                refusals++;
                if (data != 32'd0) begin
                    fail($sformatf("refused read returned %h", data));
                end
            end else begin
                if (data != value) begin
                    fail($sformatf("SMP0 word %h reads %h, expected %h", address, data, value));
                end
                if (refusals > 0) begin
                    first_granted = offset;
                    if (latency <= idle_latency) begin
                        fail($sformatf("record %0d cycles after a command taken behind a granted access, %0d when idle",
                                       latency, idle_latency));
                    end
                end
            end
        end
        if (first_granted < 0) begin
            fail("no try met the cycle in which the access is decided");
        end
        note($sformatf("%0d refused, granted at offset %0d, record %0d cycles after the command, %0d when idle",
                       refusals, first_granted, latency, idle_latency));
    endtask

    // fit case of the model, replayed through core resets
    localparam int SEARCH = 0;
    localparam int FIT = 1;
    localparam int TRIALS = 4;

    logic [32:0] case_counts [4];
    logic [32:0] case_regs [4096];
    logic [16:0] case_samples [2048];
    logic [48:0] case_commands [2];
    logic [64:0] case_records [9];
    logic [63:0] taken_records [8];
    logic [63:0] reference_records [2][8];
    int reference_latency [2];
    int record_total = 0;

    always @(posedge clk_core) begin
        if (res_valid && res_ready) begin
            record_total++;
        end
    end

    // LAG is left at 1, its value after a core reset, because a trial's command reaches the engine before any
    // register access could set it.
    task automatic load_fit_case();
        int writes;
        int written;
        for (int i = 0; i < 4; i++) begin
            case_counts[i] = {1'b1, 32'd0};
        end
        $readmemh("tests/cases/fit/counts.hex", case_counts);
        if (case_counts[3][32] || case_counts[0][31:0] > 2048 || case_counts[1][31:0] != 2048
            || case_counts[2][31:0] != 2 || case_counts[3][31:0] != 9) begin
            fail("tests/cases/fit/counts.hex missing or not one search and one fit on 2048 samples");
            finish_bench();
        end
        writes = case_counts[0][31:0];
        case_regs[2 * writes - 1] = {1'b1, 32'd0};
        case_samples[2047] = {1'b1, 16'd0};
        case_commands[1] = {1'b1, 48'd0};
        case_records[8] = {1'b1, 64'd0};
        $readmemh("tests/cases/fit/regs.hex", case_regs, 0, 2 * writes - 1);
        $readmemh("tests/cases/fit/samples.hex", case_samples);
        $readmemh("tests/cases/fit/commands.hex", case_commands);
        $readmemh("tests/cases/fit/expected.hex", case_records);
        if (case_regs[2 * writes - 1][32] || case_samples[2047][16] || case_commands[1][48] || case_records[8][64]
            || case_commands[SEARCH][47:44] != 4'd1 || case_commands[FIT][47:44] != 4'd2) begin
            fail("a file of tests/cases/fit is missing or short");
            finish_bench();
        end
        written = 0;
        for (int i = 0; i < writes; i++) begin
            if (case_regs[2 * i][13:0] != ADDR_LAG) begin
                reg_write(case_regs[2 * i][13:0], case_regs[2 * i + 1][31:0]);
                written++;
            end
        end
        note($sformatf("fit case: %0d table writes, LAG left at 1, 2048 samples", written));
    endtask

    task automatic offer_case_samples();
        accepted_count = 0;
        @(negedge clk_fe);
        while (accepted_count < 2048) begin
            s_axis_tdata = case_samples[accepted_count][15:0];
            s_axis_tvalid = 1'b1;
            @(negedge clk_fe);
        end
        s_axis_tvalid = 1'b0;
    endtask

    task automatic take_records(input int count, output int first_cycle);
        int waited;
        first_cycle = 0;
        foreach (taken_records[i]) begin
            taken_records[i] = 64'd0;
        end
        @(negedge clk_core);
        for (int i = 0; i < count; i++) begin
            waited = 0;
            while (!res_valid && waited < 200000) begin
                @(negedge clk_core);
                waited++;
            end
            if (!res_valid) begin
                fail($sformatf("record %0d of %0d missing", i, count));
                return;
            end
            taken_records[i] = res_data;
            if (i == 0) begin
                first_cycle = core_cycle + 1;
            end
            @(negedge clk_core);
        end
    endtask

    // A search's samples follow a pause of 20 clk_fe edges after the transfer, so A[0] is the case's first sample.
    task automatic finish_case_command(input int kind, input logic [47:0] command, input int taken_cycle,
                                       output int latency);
        logic [31:0] status;
        int count;
        int records_before;
        int first_cycle;
        count = (kind == SEARCH) ? 8 : 1;
        records_before = record_total;
        if (kind == SEARCH) begin
            wait_fe(20);
            offer_case_samples();
        end
        take_records(count, first_cycle);
        latency = first_cycle - taken_cycle;

        // one command taken, and nothing after its records
        wait_core(50);
        reg_read(ADDR_STATUS, status);
        if (status[2:0] != 3'd0 || record_total != records_before + count) begin
            fail($sformatf("STATUS %h and %0d records after the command, expected idle and %0d", status,
                           record_total - records_before, count));
        end
        for (int i = 0; i < count; i++) begin
            if (taken_records[i][63:60] != 4'(kind + 1) || taken_records[i][59:56] != command[43:40]
                || (kind == SEARCH && taken_records[i][55:53] != 3'(i))) begin
                fail($sformatf("record %0d is %h, not of the command's type, tag and rank", i, taken_records[i]));
            end
        end
    endtask

    // The command is on cmd_data with cmd_valid high from the reset's assertion, so it is taken at the first edge
    // at which cmd_ready is high.
    task automatic first_command_trial(input int kind, input int trial, input real phase);
        logic [47:0] command;
        string label;
        int ready_edge;
        int taken_cycle;
        int latency;
        int count;
        int equal;
        command = case_commands[kind][47:0];
        count = (kind == SEARCH) ? 8 : 1;
        label = (kind == SEARCH) ? "search" : "fit";
        step($sformatf("%s, trial %0d", label, trial), 3000.0);

        // The chip bytes and other registers of the wipe unit have no reset, and the case's chip table repeats
        // every 1024 chips, so a fit 512 chips away runs first to leave them unlike the trial's own values.
        if (kind == FIT) begin
            offer_command(command ^ 48'h200, taken_cycle);
            finish_case_command(FIT, command ^ 48'h200, taken_cycle, latency);
        end

        @(negedge clk_core);
        #(0.5 + $urandom_range(300) / 100.0);
        rst_core_n = 1'b0;
        #1.0;
        cmd_data = command;
        cmd_valid = 1'b1;
        #(RESET_MIN + $urandom_range(300) / 10.0);
        @(posedge clk_core);
        #(phase);
        rst_core_n = 1'b1;

        ready_edge = 0;
        while (ready_edge == 0 && core_edges_free <= COMMAND_EDGES) begin
            @(negedge clk_core);
            if (cmd_ready) begin
                ready_edge = core_edges_free;
            end
        end
        taken_cycle = core_cycle + 1;
        @(negedge clk_core);
        cmd_valid = 1'b0;
        cmd_data = 48'd0;
        if (ready_edge == 0) begin
            fail($sformatf("cmd_ready low %0d clk_core edges after the release", COMMAND_EDGES));
            return;
        end
        if (ready_edge != 3) begin
            fail($sformatf("cmd_ready first high after clk_core edge %0d from the release, not 3", ready_edge));
        end

        finish_case_command(kind, command, taken_cycle, latency);
        equal = 0;
        for (int i = 0; i < count; i++) begin
            if (taken_records[i] == reference_records[kind][i]) begin
                equal++;
            end else begin
                fail($sformatf("record %0d is %h, %h when taken from idle", i, taken_records[i],
                               reference_records[kind][i]));
            end
        end
        if (kind == FIT && latency != reference_latency[FIT]) begin
            fail($sformatf("record %0d cycles after the command, %0d when taken from idle", latency,
                           reference_latency[FIT]));
        end
        note({$sformatf("released %0.3f ns after a clk_core edge, taken at edge %0d, ", phase, ready_edge + 1),
              $sformatf("%0d of %0d records equal to the reference, first after %0d cycles", equal, count, latency)});
    endtask

    task automatic test_first_command();
        int taken_cycle;
        real phase;
        step("power-up", 10.0);
        power_up();
        records_allowed = 1'b1;
        @(negedge clk_fe);
        stream_recorded = 1'b1;
        s_axis_tvalid = 1'b0;

        step("fit case tables", 2000.0);
        load_fit_case();

        // reference records, each command taken from idle
        for (int kind = SEARCH; kind <= FIT; kind++) begin
            step((kind == SEARCH) ? "search from idle" : "fit from idle", 3000.0);
            offer_command(case_commands[kind][47:0], taken_cycle);
            finish_case_command(kind, case_commands[kind][47:0], taken_cycle, reference_latency[kind]);
            foreach (taken_records[i]) begin
                reference_records[kind][i] = taken_records[i];
            end
        end
        if (reference_records[FIT][0] != case_records[8][63:0]) begin
            fail($sformatf("fit record %h from idle, the fit case expects %h", reference_records[FIT][0],
                           case_records[8][63:0]));
        end
        note($sformatf("reference search rank 0 %h, fit %h (the fit case expects %h) %0d cycles after its command",
                       reference_records[SEARCH][0], reference_records[FIT][0], case_records[8][63:0],
                       reference_latency[FIT]));

        // release phases spread over the clk_core period
        for (int trial = 0; trial < TRIALS; trial++) begin
            for (int kind = SEARCH; kind <= FIT; kind++) begin
                phase = core_period * (trial * 1000 + $urandom_range(20, 980)) / (TRIALS * 1000.0);
                first_command_trial(kind, trial, phase);
            end
        end
    endtask

    // mixed_clear reaches into the register bridge, which the sign-off's mutant build flattens away
`ifdef BRIDGE_PROBES
    // core reset tree with skew, its branch to the bridge's half_q falling 1 ns before the edge that loads a table
    // write and the others 1 ns after it. the early branch clears half_q only if a core reset at idle is seen to clear
    // it between edges, since otherwise half_q has no asynchronous clear for the branch to reach
    task automatic test_mixed_clear();
        logic [13:0] low_address;
        logic [13:0] high_address;
        logic [31:0] data;
        logic [31:0] low_word;
        logic [31:0] high_word;
        bit refused;
        bit early_clear;
        bit forced;
        string half_fate;
        int cycle_before;
        int waited;
        real force_time;
        real edge_time;
        step("power-up", 10.0);
        power_up();
        low_address = BASE_CSP + 14'(2 * 341);
        high_address = low_address + 14'd1;

        step("CSP word 341", 5.0);
        reg_write(low_address, 32'h11111111);
        reg_write(high_address, 32'h22222222);
        check_word(low_address, 32'h11111111, "CSP");
        check_word(high_address, 32'h22222222, "CSP");

        // the read of the high half leaves half_q set
        step("core reset at idle", 5.0);
        if (dut.u_reg_bridge.half_q !== 1'b1) begin
            fail($sformatf("half_q is %b after a read of the high half", dut.u_reg_bridge.half_q));
        end
        @(negedge clk_core);
        cycle_before = core_cycle;
        #1.0;
        rst_core_n = 1'b0;
        #1.0;
        early_clear = (dut.u_reg_bridge.half_q === 1'b0);
        if (core_cycle != cycle_before) begin
            fail("clk_core edge between the reset and the look at half_q");
        end
        #298.0;
        rst_core_n = 1'b1;
        wait_idle_ports();
        half_fate = early_clear ? "cleared" : "kept";
        note({"half_q ", half_fate, " by the core reset between edges"});

        step("write with a skewed core reset", 5.0);
        forced = 1'b0;
        fork
            reg_access(1'b1, high_address, 32'h33333333, data, refused);
            begin
                @(posedge reg_req);
                waited = 0;
                do begin
                    @(negedge clk_core);
                    waited++;
                end while (dut.u_reg_bridge.state != BRIDGE_LOAD && waited < 100);
                if (dut.u_reg_bridge.state != BRIDGE_LOAD) begin
                    fail("register bridge never reached LOAD");
                end
                #(core_period / 2.0 - 1.0);
                force_time = $realtime;
                if (early_clear) begin
                    force dut.u_reg_bridge.half_q = 1'b0;
                    forced = 1'b1;
                end
                @(posedge clk_core);
                edge_time = $realtime;
                #1.0;
                rst_core_n = 1'b0;
                #2.0;
                if (forced) begin
                    release dut.u_reg_bridge.half_q;
                end
                #297.0;
                rst_core_n = 1'b1;
            end
        join
        if (edge_time - force_time < 0.999 || edge_time - force_time > 1.001) begin
            fail($sformatf("early branch %0.3f ns before the table path's edge, not 1 ns", edge_time - force_time));
        end
        if (refused) begin
            fail("write of the high half refused after the core reset");
        end
        half_fate = forced ? "cleared" : "kept";
        note($sformatf("half_q %s 1 ns before the table path's edge at %0.3f ns, core reset 1 ns after it", half_fate,
                       edge_time));

        step("CSP word 341 after the reset", 5.0);
        wait_idle_ports();
        reg_read(low_address, low_word);
        reg_read(high_address, high_word);
        if (low_word != 32'h11111111 || high_word != 32'h33333333) begin
            fail($sformatf("CSP word 341 reads low %h high %h, expected low 11111111 high 33333333", low_word,
                           high_word));
        end
    endtask
`endif

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "release_order";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        case (test_name)
            "release_order": test_release_order();
            "memory_pins": test_memory_pins();
            "engine_pins": test_engine_pins();
            "fifo_full": test_fifo_full();
            "held_command": test_held_command();
            "first_command": test_first_command();
`ifdef BRIDGE_PROBES
            "mixed_clear": test_mixed_clear();
`endif
            default: fail({"unknown test ", test_name});
        endcase
        finish_bench();
    end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist coho_sram_pin_check #(.WIDTH(3 + 9 + 32 + 32)) u_pin_check (
    .clock(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .pins({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM}),
    .reset_n(coho_acq_reset_tb.rst_core_n),
    .report(coho_acq_reset_tb.report)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist coho_sram_pin_check #(.WIDTH(3 + 9 + 64 + 64)) u_pin_check (
    .clock(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .pins({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM}),
    .reset_n(coho_acq_reset_tb.rst_core_n),
    .report(coho_acq_reset_tb.report)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist coho_sram_pin_check #(.WIDTH(3 + 8 + 64 + 64)) u_pin_check (
    .clock(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .pins({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM}),
    .reset_n(coho_acq_reset_tb.rst_core_n),
    .report(coho_acq_reset_tb.report)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist coho_sram_pin_check #(.WIDTH(3 + 6 + 64 + 64)) u_pin_check (
    .clock(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .pins({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM}),
    .reset_n(coho_acq_reset_tb.rst_core_n),
    .report(coho_acq_reset_tb.report)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist coho_sram_pin_check #(.WIDTH(3 + 8 + 32 + 32)) u_pin_check_a (
    .clock(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .pins({A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM}),
    .reset_n(coho_acq_reset_tb.rst_core_n),
    .report(coho_acq_reset_tb.report)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist coho_sram_pin_check #(.WIDTH(3 + 8 + 32 + 32)) u_pin_check_b (
    .clock(B_CLK),
    .enable(B_MEN),
    .write(B_WEN),
    .pins({B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM}),
    .reset_n(coho_acq_reset_tb.rst_core_n),
    .report(coho_acq_reset_tb.report)
);
