`timescale 1ns / 1ps

module coho_acq_tb;

    localparam real FE_PERIOD = 48.876;
    localparam real REG_PERIOD = 40.0;
    localparam real RESET_MIN = 200.0;
    localparam int BLOCK_SAMPLES = 2048;
    localparam int PRINT_LIMIT = 40;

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

    // run configuration
    real core_period = 8.47;
    string test_list = "workload";
    int seed = 1;

    // ports
    logic clk_core = 1'b0;
    logic clk_fe = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_fe_n = 1'b1;
    logic rst_reg_n = 1'b1;
    logic [15:0] s_axis_tdata = 16'd0;
    logic s_axis_tvalid = 1'b0;
    wire s_axis_tready;
    logic [47:0] cmd_data = 48'd0;
    logic cmd_valid = 1'b0;
    wire cmd_ready;
    wire [63:0] res_data;
    wire res_valid;
    logic res_ready = 1'b0;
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
    string step_name = "start";
    real deadline = 1.0e6;

    function automatic void fail(input string message);
        error_count++;
        printed_count++;
        if (printed_count <= PRINT_LIMIT) begin
            $display("BENCH FAIL at %0.1f ns [%s] %s", $realtime, step_name, message);
        end
    endfunction

    function automatic void note(input string message);
        $display("%0.1f ns [%s] %s", $realtime, step_name, message);
    endfunction

    // a protocol monitor reports its first violation and counts the rest
    localparam int MONITORS = 20;
    int monitor_hits [MONITORS] = '{default: 0};
    string monitor_names [MONITORS] = '{default: ""};

    function automatic void monitor_fail(input int index, input string message);
        monitor_hits[index]++;
        if (monitor_hits[index] == 1) begin
            monitor_names[index] = message;
            fail({message, " (first time)"});
        end else begin
            error_count++;
        end
    endfunction

    task automatic finish_bench();
        foreach (monitor_hits[i]) begin
            if (monitor_hits[i] > 1) begin
                $display("monitor \"%s\": %0d times", monitor_names[i], monitor_hits[i]);
            end
        end
        if (printed_count > PRINT_LIMIT) begin
            $display("%0d more failures not printed", printed_count - PRINT_LIMIT);
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failures in %s", error_count, test_list);
        end
        $finish;
    endtask

    // each step gets its own time budget, so a hang is reported where it happens
    task automatic step(input string name, input real budget_us);
        step_name = name;
        deadline = $realtime + budget_us * 1000.0;
    endtask

    initial begin : watchdog
        forever begin
            #1000.0;
            if ($realtime > deadline) begin
                fail($sformatf("watchdog: step did not finish in its budget (%s)", test_list));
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

    initial begin : core_clock
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.47;
        end
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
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

    // reset bookkeeping
    int core_resets = 0;
    int fe_resets = 0;
    int reg_resets = 0;
    real core_reset_rise = -1.0e9;
    real fe_reset_rise = -1.0e9;
    bit monitor_on = 1'b0;

    task automatic pulse_resets(input bit core, input bit front, input bit register, input real length);
        if (core) begin
            rst_core_n = 1'b0;
        end
        if (front) begin
            rst_fe_n = 1'b0;
        end
        if (register) begin
            rst_reg_n = 1'b0;
        end
        #(length);
        if (core) begin
            rst_core_n = 1'b1;
        end
        if (front) begin
            rst_fe_n = 1'b1;
        end
        if (register) begin
            rst_reg_n = 1'b1;
        end
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_reg(input int cycles);
        repeat (cycles) @(negedge clk_reg);
    endtask

    // record formats
    function automatic logic [63:0] error_record(input logic [3:0] tag, input logic [3:0] code);
        return {4'hF, tag, code, 52'd0};
    endfunction

    function automatic string decode(input logic [63:0] record);
        case (record[63:60])
            4'd1: return $sformatf("peak tag %0d rank %0d valid %0d rate %0d phase %0d zero %0h energy %0d",
                                   record[59:56], record[55:53], record[52], $signed(record[51:44]),
                                   record[43:34], record[33:24], record[23:0]);
            4'd2: return $sformatf("fit tag %0d doppler %0d slope %0d theta0 %0d energy %0d",
                                   record[59:56], record[55:46], $signed(record[45:30]), record[29:14],
                                   record[13:0]);
            4'd15: return $sformatf("error tag %0d code %0d rest %0h", record[59:56], record[55:52],
                                    record[51:0]);
            default: return $sformatf("type %0d", record[63:60]);
        endcase
    endfunction

    function automatic logic [7:0] saturate_component(input logic [7:0] value);
        return (value == 8'h80) ? 8'h81 : value;
    endfunction

    function automatic logic [15:0] saturate_sample(input logic [15:0] value);
        return {saturate_component(value[15:8]), saturate_component(value[7:0])};
    endfunction

    function automatic bit captures(input logic [47:0] command);
        return command[47:44] == 4'd1 && command[15:8] != 8'd0;
    endfunction

    function automatic bit runs(input logic [47:0] command);
        return captures(command) || command[47:44] == 4'd2;
    endfunction

    // scoreboard
    class expected_command;
        string label;
        logic [47:0] command;
        logic [63:0] records[$];
        bit loose;
        bit capture_may_fail;
        bit failed_capture;
        bit done;
        bit flushed;
        bit sent;
        int received;
        logic [23:0] last_energy;
        bit last_valid;
        real accept_time;
        real front_time;
        bit access_hold;
        int access_mark;
        real first_record_time;
        real last_record_time;

        function new(input string label, input logic [47:0] command);
            this.label = label;
            this.command = command;
            loose = 1'b0;
            capture_may_fail = 1'b0;
            failed_capture = 1'b0;
            done = 1'b0;
            flushed = 1'b0;
            received = 0;
            last_energy = 24'd0;
            last_valid = 1'b1;
            accept_time = 0.0;
            front_time = 0.0;
            access_hold = 1'b0;
            access_mark = 0;
            first_record_time = 0.0;
            last_record_time = 0.0;
        endfunction
    endclass

    expected_command expectations[$];
    int records_taken = 0;
    int record_mismatches = 0;
    int commands_accepted = 0;
    real last_record_time = 0.0;

    function automatic expected_command expect_records(input string label, input logic [47:0] command);
        expected_command expectation;
        expectation = new(label, command);
        return expectation;
    endfunction

    // eight peak records checked for format and order only
    function automatic expected_command expect_loose_search(input string label, input logic [47:0] command);
        expected_command expectation;
        expectation = new(label, command);
        expectation.loose = 1'b1;
        repeat (8) expectation.records.push_back(64'd0);
        return expectation;
    endfunction

    function automatic expected_command expect_error(input string label, input logic [47:0] command,
                                                      input logic [3:0] code);
        expected_command expectation;
        expectation = new(label, command);
        expectation.records.push_back(error_record(command[43:40], code));
        return expectation;
    endfunction

    function automatic void compare_record(input expected_command current, input logic [63:0] record,
                                           input logic [63:0] wanted);
        if (record !== wanted) begin
            record_mismatches++;
            fail($sformatf("%s record %0d: got %h (%s), expected %h (%s), differing bits %h", current.label,
                           current.received, record, decode(record), wanted, decode(wanted), record ^ wanted));
        end
    endfunction

    function automatic void check_loose(input expected_command current, input logic [63:0] record);
        string problem;
        problem = "";
        if (record[63:60] != 4'd1) begin
            problem = "not a peak record";
        end else if (record[59:56] != current.command[43:40]) begin
            problem = "wrong tag";
        end else if (record[55:53] != current.received[2:0]) begin
            problem = "wrong rank";
        end else if (record[33:24] != 10'd0) begin
            problem = "bits 33:24 not zero";
        end else if (!record[52] && record[51:0] != 52'd0) begin
            problem = "invalid record with non-zero fields";
        end else if (record[52] && !current.last_valid) begin
            problem = "valid record after an invalid one";
        end else if (record[52] && current.received > 0 && record[23:0] > current.last_energy) begin
            problem = "energy above the previous rank";
        end
        if (problem != "") begin
            record_mismatches++;
            fail($sformatf("%s record %0d: %s: %h (%s)", current.label, current.received, problem, record,
                           decode(record)));
        end
        current.last_valid = record[52];
        current.last_energy = record[23:0];
    endfunction

    // The buffer may hold a command until this time. A command is taken from it at once when the engine is free,
    // and START_SLACK covers the registered cmd_ready and the sequencer's own step.
    localparam int START_SLACK = 4;
    real buffer_free_time = 0.0;
    bit buffer_access_hold = 1'b0;

    function automatic void complete_front();
        expected_command current;
        current = expectations.pop_front();
        current.done = 1'b1;
        current.last_record_time = $realtime;
        if (expectations.size() > 0) begin
            expectations[0].front_time = $realtime;
            buffer_free_time = $realtime + START_SLACK * core_period;
        end
    endfunction

    function automatic void take_record(input logic [63:0] record);
        expected_command current;
        records_taken++;
        last_record_time = $realtime;
        if ($isunknown(record)) begin
            fail($sformatf("record with unknown bits %h", record));
        end
        if (expectations.size() == 0) begin
            record_mismatches++;
            fail($sformatf("record %h (%s) with no command outstanding", record, decode(record)));
            return;
        end
        current = expectations[0];
        if (current.received == 0) begin
            current.first_record_time = $realtime;
        end
        if (current.received == 0 && current.capture_may_fail && record[63:60] == 4'hF) begin
            current.failed_capture = 1'b1;
            compare_record(current, record, error_record(current.command[43:40], 4'd3));
            complete_front();
            return;
        end
        if (current.loose) begin
            check_loose(current, record);
        end else begin
            compare_record(current, record, current.records[current.received]);
        end
        current.received++;
        if (current.received >= current.records.size()) begin
            complete_front();
        end
    endfunction

    // register shadow of the tables and LAG, as far as the bench has written them
    logic [31:0] shadow [int];

    always @(negedge rst_core_n) begin
        core_resets++;
        foreach (expectations[i]) begin
            expectations[i].flushed = 1'b1;
        end
        expectations.delete();
        shadow[ADDR_LAG] = 32'd1;
        buffer_free_time = 0.0;
        buffer_access_hold = 1'b0;
    end

    // an acknowledge shows that the core has closed the access, so a waiting command may start
    real ack_rise_time = 0.0;

    always @(posedge reg_ack) begin
        ack_rise_time = $realtime;
        if (buffer_access_hold) begin
            buffer_access_hold = 1'b0;
            buffer_free_time = $realtime + START_SLACK * core_period;
        end
    end

    always @(posedge rst_core_n) begin
        core_reset_rise = $realtime;
    end

    // in random traffic a search that is capturing when the front end is reset may end with error record 3
    bit fe_reset_lenient = 1'b0;

    always @(negedge rst_fe_n) begin
        fe_resets++;
        foreach (expectations[i]) begin
            if (fe_reset_lenient && captures(expectations[i].command)) begin
                expectations[i].capture_may_fail = 1'b1;
            end
        end
    end

    always @(posedge rst_fe_n) begin
        fe_reset_rise = $realtime;
    end

    always @(negedge rst_reg_n) begin
        reg_resets++;
    end

    // sample source
    logic [15:0] sample_queue[$];
    bit stream_filler = 1'b0;
    bit stream_pause = 1'b0;
    int gap_percent = 0;
    bit beat_valid = 1'b0;
    bit beat_case = 1'b0;
    bit beat_taken = 1'b0;
    bit beat_pending = 1'b0;
    int beat_mark = 0;
    int case_samples_sent = 0;
    real last_case_sample_time = 0.0;
    logic [15:0] filler_state = 16'h5A3C;

    function automatic logic [15:0] next_filler();
        filler_state = {filler_state[14:0], filler_state[15] ^ filler_state[13] ^ filler_state[12] ^ filler_state[10]};
        return filler_state ^ 16'h00FF;
    endfunction

    // Each beat changes at a random time between two rising edges, before or after the falling edge, so an
    // input register that loads on the wrong edge takes a wrong sample.
    always @(posedge clk_fe) begin
        #(2.0 + $urandom_range(40));
        if (!(beat_valid && !beat_taken)) begin
            beat_taken = 1'b0;
            beat_case = 1'b0;
            if (stream_pause || $urandom_range(99) < gap_percent) begin
                beat_valid = 1'b0;
            end else if (sample_queue.size() > 0) begin
                beat_valid = 1'b1;
                beat_case = 1'b1;
                s_axis_tdata = sample_queue.pop_front();
            end else if (stream_filler) begin
                beat_valid = 1'b1;
                s_axis_tdata = next_filler();
            end else begin
                beat_valid = 1'b0;
            end
            if (!beat_valid) begin
                s_axis_tdata = 16'($urandom);
            end
        end
        s_axis_tvalid = beat_valid;
        beat_pending = beat_valid && s_axis_tready;
        beat_mark = fe_resets;
    end

    always @(posedge clk_fe) begin
        if (beat_pending && beat_mark == fe_resets && rst_fe_n) begin
            beat_taken = 1'b1;
            if (beat_case) begin
                case_samples_sent++;
                last_case_sample_time = $realtime;
            end
        end
        beat_pending = 1'b0;
    end

    task automatic wait_stream_drained();
        while (sample_queue.size() > 0 || (beat_valid && beat_case && !beat_taken)) begin
            @(negedge clk_fe);
        end
    endtask

    task automatic pause_stream();
        stream_pause = 1'b1;
        @(negedge clk_fe);
        while (beat_valid && !beat_taken) begin
            @(negedge clk_fe);
        end
        @(negedge clk_fe);
    endtask

    // result sink
    int ready_mode = 0;
    int stall_max = 3000;
    bit res_hold = 1'b0;
    int hold_after = -1;
    bit ready_state = 1'b1;
    int ready_left = 0;
    bit res_pending = 1'b0;
    logic [63:0] res_seen = 64'd0;
    int res_mark = 0;
    bit res_stalled = 1'b0;

    always @(negedge clk_core) begin
        if (monitor_on && res_stalled && res_mark == core_resets && rst_core_n) begin
            if (!res_valid) begin
                monitor_fail(16, "res_valid fell while res_ready was low");
            end else if (res_data !== res_seen) begin
                monitor_fail(17, $sformatf("res_data changed from %h to %h while res_ready was low", res_seen,
                                             res_data));
            end
        end
        if (ready_mode == 1) begin
            if (ready_left <= 0) begin
                ready_state = !ready_state;
                ready_left = ready_state ? $urandom_range(60, 1) : $urandom_range(stall_max, 1);
            end
            ready_left--;
        end else begin
            ready_state = 1'b1;
        end
        res_ready = ready_state && !res_hold && !(hold_after >= 0 && records_taken >= hold_after);
        res_pending = res_valid && res_ready;
        res_stalled = res_valid && !res_ready;
        res_seen = res_data;
        res_mark = core_resets;
    end

    always @(posedge clk_core) begin
        if (res_pending && res_mark == core_resets && rst_core_n) begin
            take_record(res_seen);
        end
        res_pending = 1'b0;
    end

    // command source
    bit command_busy = 1'b0;
    int command_limit = 400000;
    real last_active_time = -1.0e9;

    always @(negedge clk_core) begin
        if (expectations.size() > 0 || cmd_valid) begin
            last_active_time = $realtime;
        end
    end

    typedef struct {
        logic [47:0] command;
        expected_command expectation;
        real posted;
    } command_request;

    command_request command_queue[$];

    task automatic serve_command(input logic [47:0] command, input expected_command expectation);
        int waited;
        int mark;
        bit ready_seen;
        bit accepted;
        waited = 0;
        accepted = 1'b0;
        cmd_data = command;
        cmd_valid = 1'b1;
        while (!accepted) begin
            ready_seen = cmd_ready;
            mark = core_resets;
            @(posedge clk_core);
            if (ready_seen && rst_core_n && mark == core_resets) begin
                accepted = 1'b1;
                commands_accepted++;
                expectation.accept_time = $realtime;
                if (expectations.size() == 0) begin
                    // an open register request may be granted ahead of the command, which then waits for it
                    expectation.front_time = $realtime;
                    expectation.access_hold = reg_req && !reg_ack;
                    expectation.access_mark = reg_resets;
                    buffer_access_hold = expectation.access_hold;
                    buffer_free_time = $realtime + START_SLACK * core_period;
                    if (buffer_free_time < last_record_time + 2 * START_SLACK * core_period) begin
                        buffer_free_time = last_record_time + 2 * START_SLACK * core_period;
                    end
                    if (buffer_access_hold) begin
                        buffer_free_time = 1.0e18;
                    end
                end else begin
                    buffer_free_time = 1.0e18;
                end
                if (fe_reset_lenient && captures(command) && (!rst_fe_n || $realtime - fe_reset_rise < 1000.0)) begin
                    expectation.capture_may_fail = 1'b1;
                end
                expectations.push_back(expectation);
            end
            @(negedge clk_core);
            waited++;
            if (!accepted && waited > command_limit) begin
                fail($sformatf("%s: command %h not accepted in %0d cycles", expectation.label, command, waited));
                expectation.flushed = 1'b1;
                break;
            end
        end
        cmd_valid = 1'b0;
        cmd_data = {16'($urandom), 32'($urandom)};
        expectation.sent = 1'b1;
    endtask

    initial begin : command_host
        command_request request;
        forever begin
            @(negedge clk_core);
            if (command_queue.size() > 0 && command_queue[0].posted < $realtime) begin
                request = command_queue.pop_front();
                command_busy = 1'b1;
                serve_command(request.command, request.expectation);
                command_busy = command_queue.size() > 0;
            end
        end
    end

    // returns once the command is accepted
    task automatic send_command(input logic [47:0] command, input expected_command expectation);
        command_request request;
        request.command = command;
        request.expectation = expectation;
        request.posted = $realtime;
        expectation.sent = 1'b0;
        command_queue.push_back(request);
        command_busy = 1'b1;
        while (!expectation.sent) begin
            @(negedge clk_core);
        end
    endtask

    task automatic wait_command(input expected_command expectation);
        while (!expectation.done && !expectation.flushed) begin
            @(negedge clk_core);
        end
    endtask

    task automatic wait_started(input expected_command expectation);
        while (!expectation.done && !expectation.flushed
               && !(expectations.size() > 0 && expectations[0] == expectation)) begin
            @(negedge clk_core);
        end
    endtask

    task automatic wait_all_commands();
        while (expectations.size() > 0 || command_busy) begin
            @(negedge clk_core);
        end
    endtask

    // A search opens its capture by the 16th clk_fe edge after it starts. An idle engine starts it at the
    // transfer. A buffered search starts once its predecessor's last record is taken, or once the register
    // access that held it is acknowledged, so the pause counts from there.
    localparam int CAPTURE_OPEN_EDGES = 16;

    int fe_rises = 0;
    real fe_rise_times [64];

    always @(posedge clk_fe) begin
        fe_rises++;
        fe_rise_times[fe_rises % 64] = $realtime;
    end

    function automatic int fe_edges_since(input real start);
        int count;
        count = 0;
        for (int i = fe_rises; i > 0 && i > fe_rises - 64; i--) begin
            if (fe_rise_times[i % 64] <= start) begin
                break;
            end
            count++;
        end
        return count;
    endfunction

    task automatic wait_capture_open(input expected_command expectation);
        logic [31:0] status;
        real start;
        wait_started(expectation);
        start = expectation.front_time;
        if (expectation.access_hold) begin
            while (!expectation.done && !expectation.flushed && ack_rise_time <= expectation.accept_time
                   && reg_resets == expectation.access_mark) begin
                @(negedge clk_core);
            end
            // a register reset drops the acknowledge, and the next access is served only after the old one
            if (reg_resets != expectation.access_mark) begin
                reg_read(ADDR_STATUS, status, 0);
            end
            if (ack_rise_time > start) begin
                start = ack_rise_time;
            end
        end
        while (!expectation.done && !expectation.flushed && fe_edges_since(start) < CAPTURE_OPEN_EDGES) begin
            @(posedge clk_fe);
            #1.0;
        end
    endtask

    // the stream pauses before the command and resumes once the capture is open, so the first sample is known
    task automatic search_with_capture(input logic [47:0] command, input expected_command expectation,
                                       input int base);
        wait_stream_drained();
        pause_stream();
        send_command(command, expectation);
        wait_capture_open(expectation);
        if (!expectation.done && !expectation.flushed) begin
            for (int i = 0; i < BLOCK_SAMPLES; i++) begin
                sample_queue.push_back(case_samples[base + i][15:0]);
            end
        end
        stream_pause = 1'b0;
    endtask

    // register host
    int register_limit = 2000;
    int ack_hold_cycles = 0;
    bit req_at_edge = 1'b0;
    real last_ack_time = 0.0;
    real last_request_time = 0.0;
    real last_ack_fall_time = 0.0;
    int accesses_refused = 0;
    int accesses_granted = 0;

    always @(posedge clk_reg) begin
        req_at_edge = reg_req;
    end

    always @(negedge rst_reg_n) begin
        reg_req = 1'b0;
    end

    function automatic bit table_address(input logic [13:0] address);
        return address == ADDR_LAG || (address >= BASE_SMP0 && address < 14'h0C00)
               || (address >= BASE_CSP && address < 14'h1880) || (address >= BASE_TWD && address < 14'h1E00);
    endfunction

    function automatic bit mapped(input logic [13:0] address);
        return address == ADDR_ID || address == ADDR_STATUS || table_address(address);
    endfunction

    function automatic bit shadowed(input logic [13:0] address);
        return address == ADDR_LAG || (address >= BASE_CSP && address < 14'h1400)
               || (address >= BASE_CHP && address < 14'h1880) || (address >= BASE_TWD && address < 14'h1E00);
    endfunction

    function automatic string access_name(input bit write);
        return write ? "write" : "read";
    endfunction

    function automatic string register_name(input logic [13:0] address);
        if (address == ADDR_ID) begin
            return "ID";
        end else if (address == ADDR_STATUS) begin
            return "STATUS";
        end else if (address >= BASE_SMP1 && address < BASE_WRK) begin
            return "SMP1";
        end
        return "SMP0";
    endfunction

    // the host is one process, so its long body is compiled once
    class register_request;
        bit write;
        logic [13:0] address;
        logic [31:0] data;
        logic [31:0] rdata;
        bit err;
        bit aborted;
        bit done;
        real posted;
    endclass

    register_request register_queue[$];

    task automatic serve_register(input register_request request);
        bit write;
        logic [13:0] address;
        logic [31:0] data;
        logic [31:0] rdata;
        bit err;
        bit aborted;
        int waited;
        int mark;
        int core_mark;
        real start;
        bit idle_before;
        bit running_before;
        expected_command running_command;
        write = request.write;
        address = request.address;
        data = request.data;
        aborted = 1'b0;
        rdata = 32'd0;
        err = 1'b0;
        waited = 0;
        while (reg_ack || !rst_reg_n) begin
            @(negedge clk_reg);
            waited++;
            if (waited > register_limit) begin
                fail("reg_ack stayed high before a request");
                break;
            end
        end
        mark = reg_resets;
        core_mark = core_resets;
        start = $realtime;
        idle_before = last_active_time < start - 100.0;
        running_before = expectations.size() > 0 && runs(expectations[0].command)
                         && expectations[0].front_time < start - 200.0;
        running_command = running_before ? expectations[0] : null;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        last_request_time = $realtime;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
            if (mark != reg_resets) begin
                aborted = 1'b1;
            end else if (waited > register_limit) begin
                fail($sformatf("no reg_ack for %s of %h within %0d clk_reg cycles", access_name(write),
                               address, register_limit));
                aborted = 1'b1;
            end
        end while (!aborted && !reg_ack);
        if (!aborted) begin
            rdata = reg_rdata;
            err = reg_err;
            last_ack_time = $realtime;
            repeat (ack_hold_cycles) begin
                @(negedge clk_reg);
            end
            if (mark != reg_resets) begin
                aborted = 1'b1;
            end
        end
        reg_req = 1'b0;
        reg_we = 1'($urandom);
        reg_addr = 14'($urandom);
        reg_wdata = $urandom;
        if (!aborted) begin
            waited = 0;
            while (reg_ack && mark == reg_resets) begin
                @(negedge clk_reg);
                waited++;
                if (waited > register_limit) begin
                    fail("reg_ack did not fall after reg_req fell");
                    break;
                end
            end
            if (mark != reg_resets) begin
                aborted = 1'b1;
            end
            last_ack_fall_time = $realtime;
        end
        if (aborted) begin
            while (!rst_reg_n) begin
                @(negedge clk_reg);
            end
        end else begin
            // outcome rules of the register port
            if (err) begin
                accesses_refused++;
            end else begin
                accesses_granted++;
            end
            if (err && !write && rdata != 32'd0) begin
                fail($sformatf("refused read of %h returned %h, not zero", address, rdata));
            end
            if (!mapped(address) && !err) begin
                fail($sformatf("access to unmapped address %h was not refused", address));
            end
            if ((address == ADDR_ID || address == ADDR_STATUS) && !write && err) begin
                fail($sformatf("read of %s refused", register_name(address)));
            end
            if ((address == ADDR_ID || address == ADDR_STATUS) && write && !err) begin
                fail($sformatf("write to read-only %s not refused", register_name(address)));
            end
            if (address == ADDR_ID && !write && !err && rdata[31:8] != 24'hC0AC01) begin
                fail($sformatf("ID reads %h", rdata));
            end
            if (address == ADDR_LAG && write && (data[4:0] == 5'd0 || data[4:0] > 5'd16) && !err) begin
                fail($sformatf("LAG write of %0d not refused", data[4:0]));
            end
            if (table_address(address) && core_mark == core_resets) begin
                if (err && idle_before && last_active_time < start - 100.0
                    && !(address == ADDR_LAG && write && (data[4:0] == 5'd0 || data[4:0] > 5'd16))) begin
                    fail($sformatf("%s of %h refused while the engine was idle", access_name(write), address));
                end
                if (!err && running_before && expectations.size() > 0 && expectations[0] == running_command) begin
                    fail($sformatf("%s of %h granted while a command was running", access_name(write),
                                   address));
                end
            end
            // a core reset during a LAG write leaves the register at either value
            if (write && !err && address == ADDR_LAG && core_mark != core_resets) begin
                shadow.delete(ADDR_LAG);
            end else if (write && !err && shadowed(address)) begin
                shadow[address] = (address == ADDR_LAG) ? {27'd0, data[4:0]} : data;
            end
            if (!write && !err && shadowed(address) && shadow.exists(address) && core_mark == core_resets) begin
                if ((address == ADDR_LAG && rdata[4:0] != shadow[address][4:0])
                    || (address != ADDR_LAG && rdata != shadow[address])) begin
                    fail($sformatf("read of %h returned %h, last written %h", address, rdata, shadow[address]));
                end
            end
        end
        request.rdata = rdata;
        request.err = err;
        request.aborted = aborted;
    endtask

    initial begin : register_host
        register_request request;
        forever begin
            @(negedge clk_reg);
            if (register_queue.size() > 0 && register_queue[0].posted < $realtime) begin
                request = register_queue.pop_front();
                serve_register(request);
                request.done = 1'b1;
            end
        end
    end

    task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit err, output bit aborted);
        register_request request;
        request = new();
        request.write = write;
        request.address = address;
        request.data = data;
        request.done = 1'b0;
        request.posted = $realtime;
        register_queue.push_back(request);
        while (!request.done) begin
            @(negedge clk_reg);
        end
        rdata = request.rdata;
        err = request.err;
        aborted = request.aborted;
    endtask

    task automatic reg_write(input logic [13:0] address, input logic [31:0] data, input int expect_err);
        logic [31:0] rdata;
        bit err;
        bit aborted;
        reg_access(1'b1, address, data, rdata, err, aborted);
        if (!aborted && expect_err >= 0 && err != expect_err[0]) begin
            fail($sformatf("write of %h to %h: reg_err %0d, expected %0d", data, address, err, expect_err));
        end
    endtask

    task automatic reg_read(input logic [13:0] address, output logic [31:0] data, input int expect_err);
        bit err;
        bit aborted;
        reg_access(1'b0, address, 32'($urandom), data, err, aborted);
        if (!aborted && expect_err >= 0 && err != expect_err[0]) begin
            fail($sformatf("read of %h: reg_err %0d, expected %0d", address, err, expect_err));
        end
    endtask

    task automatic check_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string label);
        logic [31:0] data;
        reg_read(address, data, 0);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: read of %h returned %h, expected %h (mask %h)", label, address, data, expected,
                           mask));
        end
    endtask

    task automatic check_status(input logic [2:0] expected, input logic [2:0] mask, input string label);
        check_read(ADDR_STATUS, {29'd0, expected}, {29'd0, mask}, label);
    endtask

    // port protocol monitors
    // a reset is judged from the edge after the one at which it was first seen low
    bit ack_before = 1'b0;
    bit reg_low_before = 1'b0;
    bit fe_low_before = 1'b0;
    bit core_low_before = 1'b0;
    logic [31:0] rdata_before = 32'd0;
    bit err_before = 1'b0;
    int reg_monitor_mark = 0;
    int core_reset_reg_edges = 0;
    int core_reset_fe_edges = 0;
    int fe_quiet_edges = 0;
    int core_quiet_edges = 0;

    always @(posedge clk_reg) begin
        core_reset_reg_edges = rst_core_n ? 0 : core_reset_reg_edges + 1;
    end

    always @(negedge clk_reg) begin
        if (monitor_on) begin
            if (!rst_reg_n && reg_low_before) begin
                if (reg_ack !== 1'b0 || reg_err !== 1'b0) begin
                    monitor_fail(0, "reg_ack or reg_err not low while rst_reg_n is low");
                end
            end else if (reg_monitor_mark == reg_resets) begin
                if ($isunknown({reg_ack, reg_err})) begin
                    monitor_fail(1, "reg_ack or reg_err unknown");
                end
                if (reg_err && !reg_ack) begin
                    monitor_fail(2, "reg_err high without reg_ack");
                end
                if (reg_ack && !ack_before && !req_at_edge) begin
                    monitor_fail(3, "reg_ack rose without a request");
                end
                if (reg_ack && !ack_before && core_reset_reg_edges >= 3) begin
                    monitor_fail(4, "reg_ack rose while the core was in reset");
                end
                if (!reg_ack && ack_before && req_at_edge) begin
                    monitor_fail(5, "reg_ack fell while reg_req was still high");
                end
                if (reg_ack && ack_before && (reg_rdata !== rdata_before || reg_err !== err_before)) begin
                    monitor_fail(6, "reg_rdata or reg_err changed while reg_ack was high");
                end
            end
        end
        reg_low_before = !rst_reg_n;
        ack_before = reg_ack;
        rdata_before = reg_rdata;
        err_before = reg_err;
        reg_monitor_mark = reg_resets;
    end

    always @(posedge clk_fe) begin
        core_reset_fe_edges = rst_core_n ? 0 : core_reset_fe_edges + 1;
        fe_quiet_edges = (rst_core_n && rst_fe_n) ? fe_quiet_edges + 1 : 0;
    end

    real tready_rise_time = 0.0;
    bit tready_before = 1'b0;

    always @(negedge clk_fe) begin
        if (s_axis_tready === 1'b1 && !tready_before) begin
            tready_rise_time = $realtime;
        end
        tready_before = s_axis_tready === 1'b1;
        if (monitor_on) begin
            if ($isunknown(s_axis_tready)) begin
                monitor_fail(7, "s_axis_tready unknown");
            end
            if (!rst_fe_n && fe_low_before && s_axis_tready !== 1'b0) begin
                monitor_fail(8, "s_axis_tready high while rst_fe_n is low");
            end
            if (core_reset_fe_edges >= 3 && s_axis_tready !== 1'b0) begin
                monitor_fail(9, "s_axis_tready high while the core is in reset");
            end
            if (rst_fe_n && rst_core_n && fe_quiet_edges >= 8 && s_axis_tready !== 1'b1) begin
                monitor_fail(10, "s_axis_tready low outside reset");
            end
        end
        fe_low_before = !rst_fe_n;
    end

    int ready_after_reset = 0;
    int ready_after_reset_max = 0;

    always @(posedge clk_core) begin
        core_quiet_edges = rst_core_n ? core_quiet_edges + 1 : 0;
        if (rst_core_n && cmd_ready !== 1'b1 && ready_after_reset >= 0) begin
            ready_after_reset++;
        end else if (cmd_ready === 1'b1 && ready_after_reset > 0) begin
            ready_after_reset_max = (ready_after_reset > ready_after_reset_max) ? ready_after_reset
                                                                                : ready_after_reset_max;
            ready_after_reset = -1;
        end
        if (!rst_core_n) begin
            ready_after_reset = 0;
        end
    end

    // A second command waits in the buffer behind a running one. With the buffer empty, cmd_ready may fall in
    // every other cycle while the engine is busy or a granted access is open, and stays high otherwise.
    bit ready_before = 1'b0;
    int ready_low_empty = 0;
    bit buffer_empty_before = 1'b0;
    bit buffer_full;
    bit buffer_empty;
    bit engine_free;
    real reg_reset_rise = -1.0e9;

    always @(posedge rst_reg_n) begin
        reg_reset_rise = $realtime;
    end

    always @(negedge clk_core) begin
        buffer_full = expectations.size() >= 2;
        buffer_empty = expectations.size() <= 1 && $realtime > buffer_free_time;
        engine_free = expectations.size() == 0 && last_record_time < $realtime - 20.0 * core_period
                      && !reg_req && !reg_ack && last_ack_fall_time < $realtime - 40.0 * core_period
                      && reg_reset_rise < $realtime - 100.0 * core_period;
        if (monitor_on) begin
            if (!rst_core_n && core_low_before) begin
                if (cmd_ready !== 1'b0) begin
                    monitor_fail(11, "cmd_ready high during core reset");
                end
                if (res_valid !== 1'b0) begin
                    monitor_fail(12, "res_valid high during core reset");
                end
            end else if (rst_core_n) begin
                if ($isunknown({cmd_ready, res_valid})) begin
                    monitor_fail(13, "cmd_ready or res_valid unknown");
                end
                if (res_valid === 1'b1 && $isunknown(res_data)) begin
                    monitor_fail(14, "res_data unknown while res_valid is high");
                end
                if (core_quiet_edges >= 8 && buffer_full && cmd_ready !== 1'b0) begin
                    monitor_fail(18, "cmd_ready high while the buffer holds a command");
                end
                if (core_quiet_edges >= 8 && buffer_empty && buffer_empty_before && cmd_ready !== 1'b1
                    && !ready_before) begin
                    monitor_fail(15, "cmd_ready low in two cycles in a row with the buffer empty");
                end
                if (core_quiet_edges >= 8 && buffer_empty && engine_free && cmd_ready !== 1'b1) begin
                    monitor_fail(19, "cmd_ready low with the engine idle and no register access open");
                end
            end
        end
        if (monitor_on && rst_core_n && core_quiet_edges >= 8 && buffer_empty && cmd_ready !== 1'b1) begin
            ready_low_empty++;
        end
        ready_before = cmd_ready === 1'b1;
        buffer_empty_before = buffer_empty && rst_core_n && core_quiet_edges >= 8;
        core_low_before = !rst_core_n;
    end

    // test cases written by the model
    string case_name = "";
    int case_writes = 0;
    int case_sample_count = 0;
    int case_command_count = 0;
    int case_record_count = 0;
    logic [32:0] case_counts [0:3];
    logic [32:0] case_regs [0:16383];
    logic [16:0] case_samples [0:32767];
    logic [48:0] case_commands [0:255];
    logic [64:0] case_records [0:2047];
    int next_command = 0;
    int next_record = 0;
    int next_sample = 0;

    task automatic load_case(input string name);
        string folder;
        int needed;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        for (int i = 0; i < 4; i++) begin
            case_counts[i] = {1'b1, 32'd0};
        end
        $readmemh({folder, "counts.hex"}, case_counts);
        if (case_counts[0][32] || case_counts[1][32] || case_counts[2][32] || case_counts[3][32]) begin
            fail($sformatf("case %s: counts.hex missing or short", name));
            finish_bench();
        end
        case_writes = case_counts[0][31:0];
        case_sample_count = case_counts[1][31:0];
        case_command_count = case_counts[2][31:0];
        case_record_count = case_counts[3][31:0];
        if (case_writes > 8192 || case_sample_count > 32768 || case_command_count > 256
            || case_record_count > 2048 || case_command_count == 0) begin
            fail($sformatf("case %s: counts out of range", name));
            finish_bench();
        end
        for (int i = 0; i < 2 * case_writes; i++) begin
            case_regs[i] = {1'b1, 32'd0};
        end
        for (int i = 0; i < case_sample_count; i++) begin
            case_samples[i] = {1'b1, 16'd0};
        end
        for (int i = 0; i < case_command_count; i++) begin
            case_commands[i] = {1'b1, 48'd0};
        end
        for (int i = 0; i < case_record_count; i++) begin
            case_records[i] = {1'b1, 64'd0};
        end
        if (case_writes > 0) begin
            $readmemh({folder, "regs.hex"}, case_regs, 0, 2 * case_writes - 1);
        end
        if (case_sample_count > 0) begin
            $readmemh({folder, "samples.hex"}, case_samples, 0, case_sample_count - 1);
        end
        $readmemh({folder, "commands.hex"}, case_commands, 0, case_command_count - 1);
        $readmemh({folder, "expected.hex"}, case_records, 0, case_record_count - 1);
        if ((case_writes > 0 && case_regs[2 * case_writes - 1][32])
            || (case_sample_count > 0 && case_samples[case_sample_count - 1][16])
            || case_commands[case_command_count - 1][48] || case_records[case_record_count - 1][64]) begin
            fail($sformatf("case %s: a data file is missing or short", name));
            finish_bench();
        end
        needed = 0;
        for (int i = 0; i < case_command_count; i++) begin
            needed += captures(case_commands[i][47:0]) ? 8 : 1;
        end
        if (needed != case_record_count) begin
            fail($sformatf("case %s: %0d commands need %0d records, expected.hex has %0d", name, case_command_count,
                           needed, case_record_count));
            finish_bench();
        end
        next_command = 0;
        next_record = 0;
        next_sample = 0;
        note($sformatf("case %s: %0d register writes, %0d samples, %0d commands, %0d records", name, case_writes,
                       case_sample_count, case_command_count, case_record_count));
    endtask

    // register writes of the case, skipping words the bench knows to hold the value already
    task automatic apply_case_registers(input bit skip_known);
        logic [13:0] address;
        logic [31:0] data;
        int written;
        written = 0;
        for (int i = 0; i < case_writes; i++) begin
            address = case_regs[2 * i][13:0];
            data = case_regs[2 * i + 1][31:0];
            if (!(skip_known && shadow.exists(address) && shadow[address] == data)) begin
                reg_write(address, data, 0);
                written++;
            end
        end
        note($sformatf("case %s: %0d register writes applied", case_name, written));
    endtask

    function automatic int case_lag();
        int lag;
        lag = 1;
        for (int i = 0; i < case_writes; i++) begin
            if (case_regs[2 * i][13:0] == ADDR_LAG) begin
                lag = case_regs[2 * i + 1][4:0];
            end
        end
        return lag;
    endfunction

    // next command of the case with its records; a new tag and random ignored bits are optional
    function automatic expected_command case_expectation(input bit retag, output logic [47:0] command,
                                                          output int base);
        expected_command expectation;
        logic [3:0] tag;
        int count;
        command = case_commands[next_command][47:0];
        tag = retag ? 4'($urandom) : command[43:40];
        command[43:40] = tag;
        if (retag && command[47:44] == 4'd1) begin
            command[39:16] = 24'($urandom);
        end
        if (retag && command[47:44] == 4'd2) begin
            command[39:36] = 4'($urandom);
        end
        expectation = new($sformatf("%s command %0d", case_name, next_command), command);
        count = captures(command) ? 8 : 1;
        for (int i = 0; i < count; i++) begin
            expectation.records.push_back(case_records[next_record + i][63:0]);
            expectation.records[i][59:56] = tag;
        end
        base = next_sample;
        if (command[47:44] == 4'd1) begin
            next_sample += BLOCK_SAMPLES;
        end
        next_record += count;
        next_command++;
        return expectation;
    endfunction

    task automatic issue(input logic [47:0] command, input expected_command expectation, input int base);
        if (captures(command)) begin
            search_with_capture(command, expectation, base);
        end else begin
            send_command(command, expectation);
        end
    endtask

    task automatic run_case(input bit retag, input bit overlap);
        expected_command expectation;
        logic [47:0] command;
        int base;
        while (next_command < case_command_count) begin
            expectation = case_expectation(retag, command, base);
            issue(command, expectation, base);
            if (!overlap) begin
                wait_command(expectation);
            end
        end
        wait_all_commands();
    endtask

    // checks of the stored blocks through the sample windows
    function automatic logic [31:0] sample_word(input int base, input logic [13:0] address);
        int index;
        int word;
        word = address[8:0];
        index = (word < 256) ? 2 * word : 1024 + 2 * (word - 256);
        if (address >= BASE_SMP1) begin
            index += 512;
        end
        return {saturate_sample(case_samples[base + index + 1][15:0]),
                saturate_sample(case_samples[base + index][15:0])};
    endfunction

    task automatic check_sample_words(input int base, input int first, input int last, input int stride,
                                      input string label);
        logic [31:0] data;
        int bad;
        bad = 0;
        for (int word = first; word <= last; word += stride) begin
            for (int bank = 0; bank < 2; bank++) begin
                logic [13:0] address;
                address = (bank == 0 ? BASE_SMP0 : BASE_SMP1) + 14'(word);
                reg_read(address, data, 0);
                if (data !== sample_word(base, address)) begin
                    bad++;
                    if (bad <= 6) begin
                        fail($sformatf("%s: %s word %0d reads %h, samples sent give %h", label,
                                       register_name(address), word, data, sample_word(base, address)));
                    end
                end
            end
        end
        if (bad > 6) begin
            fail($sformatf("%s: %0d sample words wrong in all", label, bad));
        end
    endtask

    // start-up
    task automatic initial_reset();
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        rst_reg_n = 1'b1;
        #1.0;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        rst_reg_n = 1'b0;
        #150.0;
        monitor_on = 1'b1;
        #(150.0 + $urandom_range(100));
        rst_reg_n = 1'b1;
        #($urandom_range(60));
        rst_fe_n = 1'b1;
        #($urandom_range(60));
        rst_core_n = 1'b1;
        wait_core(20);
        if (cmd_ready !== 1'b1) begin
            fail("cmd_ready not high 20 cycles after reset");
        end
        stream_filler = 1'b1;
    endtask

    // sustained workload: idle window, tables, a search of the case's rate bins and the same search on one bin
    task automatic test_workload();
        expected_command long_search;
        expected_command short_search;
        logic [47:0] command;
        logic [31:0] id;
        int base;
        int bin_count;
        int bin_cycles;
        real idle_start;
        real idle_end;
        real long_latency;
        real short_latency;
        real busy_start;
        real busy_end;

        step("idle", 50.0);
        gap_percent = 0;
        wait_core(100);
        idle_start = $realtime;
        #5000.0;
        idle_end = $realtime;
        if (records_taken != 0 || cmd_ready !== 1'b1) begin
            fail("engine not idle in the idle window");
        end

        step("id", 10.0);
        reg_read(ADDR_ID, id, 0);
        if (id[7:0] != 8'd1 && id[7:0] != 8'd2) begin
            fail($sformatf("ID gives %0d lanes", id[7:0]));
        end

        step("tables", 3000.0);
        load_case("search_strong");
        apply_case_registers(1'b0);
        check_read(ADDR_LAG, case_lag(), 32'h1F, "LAG after the tables");

        step("search", 2000.0);
        long_search = case_expectation(1'b0, command, base);
        bin_count = command[15:8];
        if (bin_count < 4) begin
            fail($sformatf("workload search has only %0d rate bins", bin_count));
        end
        issue(command, long_search, base);
        wait_command(long_search);
        long_latency = long_search.first_record_time - last_case_sample_time;
        busy_start = last_case_sample_time + 500.0;

        step("single-bin search", 1000.0);
        command[15:8] = 8'd1;
        command[43:40] = command[43:40] + 4'd1;
        short_search = expect_loose_search("single-bin search", command);
        issue(command, short_search, base);
        wait_command(short_search);
        short_latency = short_search.first_record_time - last_case_sample_time;

        // capture, start and peak scan are common to both searches, so the difference is that of the extra bins
        bin_cycles = int'((long_latency - short_latency) / ((bin_count - 1) * core_period));
        busy_end = busy_start + (bin_count - 1) * bin_cycles * core_period;
        note($sformatf("last sample to first record: %0d bins %0.0f cycles, 1 bin %0.0f cycles",
                       bin_count, long_latency / core_period, short_latency / core_period));
        if (bin_cycles <= 0) begin
            fail("rate-bin time not measurable");
        end
        $display("FIGURE bin_cycles %0d", bin_cycles);
        $display("FIGURE lanes %0d", id[7:0]);
        $display("FIGURE idle_start_ns %0d", int'(idle_start));
        $display("FIGURE idle_end_ns %0d", int'(idle_end));
        $display("FIGURE busy_start_ns %0d", int'(busy_start));
        $display("FIGURE busy_end_ns %0d", int'(busy_end));
        $display("FIGURE bin_end_ns %0d", int'(busy_start + bin_cycles * core_period));
    endtask

    // search, fit, and the fit repeated with a second one waiting in the buffer
    task automatic test_fit();
        expected_command first;
        expected_command second;
        logic [47:0] command;
        logic [63:0] record;

        step("tables", 3000.0);
        load_case("fit");
        apply_case_registers(1'b1);

        step("search and fit", 3000.0);
        gap_percent = 25;
        ready_mode = 1;
        stall_max = 400;
        run_case(1'b1, 1'b0);

        step("fits back to back", 500.0);
        command = case_commands[case_command_count - 1][47:0];
        record = case_records[case_record_count - 1][63:0];
        if (command[47:44] != 4'd2) begin
            fail("fit case does not end with a fit");
        end
        command[43:40] = 4'd9;
        record[59:56] = 4'd9;
        first = expect_records("repeated fit", command);
        first.records.push_back(record);
        command[43:40] = 4'd10;
        record[59:56] = 4'd10;
        second = expect_records("buffered fit", command);
        second.records.push_back(record);
        send_command(first.command, first);
        send_command(second.command, second);
        wait_command(second);
        ready_mode = 0;

        // a wrong rate term and a wrong code offset turn the segment sums through every quadrant
        step("mismatched fits", 500.0);
        load_case("fit_mismatch");
        apply_case_registers(1'b1);
        run_case(1'b1, 1'b0);
    endtask

    // two searches on one stream, the second waiting in the buffer while samples keep arriving
    task automatic test_back2back();
        expected_command first;
        expected_command second;
        logic [47:0] command_first;
        logic [47:0] command_second;
        int base_first;
        int base_second;

        step("tables", 3000.0);
        load_case("back2back");
        apply_case_registers(1'b1);

        step("first search", 1000.0);
        gap_percent = 20;
        first = case_expectation(1'b1, command_first, base_first);
        second = case_expectation(1'b1, command_second, base_second);
        hold_after = records_taken + 7;
        search_with_capture(command_first, first, base_first);
        send_command(command_second, second);
        wait_core(4);
        if (cmd_ready !== 1'b0) begin
            fail("cmd_ready high with a command running and one in the buffer");
        end

        // the last record of the first search is held until the stream has paused
        while (!(records_taken == hold_after && res_valid)) begin
            @(negedge clk_core);
        end
        check_status(3'b010, 3'b110, "second search waiting behind a held record");
        pause_stream();
        hold_after = -1;

        step("second search", 1000.0);
        wait_capture_open(second);
        for (int i = 0; i < BLOCK_SAMPLES; i++) begin
            sample_queue.push_back(case_samples[base_second + i][15:0]);
        end
        stream_pause = 1'b0;
        wait_command(second);

        step("blocks", 1000.0);
        check_sample_words(base_second, 0, 255, 1, "block A of the second capture");
        check_sample_words(base_second, 256, 511, 15, "block B of the second capture");
    endtask

    // random words in a memory window, read back, and a 64-bit word written one half at a time
    task automatic scratch_words(input logic [13:0] base, input int words, input bit wide, input string label);
        logic [31:0] values[$];
        logic [13:0] addresses[$];
        addresses.push_back(base);
        addresses.push_back(base + 14'(words - 1));
        while (addresses.size() < 8) begin
            logic [13:0] address;
            bit fresh;
            address = base + 14'($urandom_range(words - 1));
            fresh = 1'b1;
            foreach (addresses[i]) begin
                if (addresses[i] == address) begin
                    fresh = 1'b0;
                end
            end
            if (fresh) begin
                addresses.push_back(address);
            end
        end
        foreach (addresses[i]) begin
            values.push_back($urandom);
            reg_write(addresses[i], values[i], 0);
        end
        foreach (addresses[i]) begin
            check_read(addresses[i], values[i], 32'hFFFFFFFF, label);
        end
        if (wide) begin
            // one half of a 64-bit word is written alone
            logic [13:0] low;
            logic [31:0] low_value;
            logic [31:0] high_value;
            low = base + 14'(2 * $urandom_range(words / 2 - 1));
            low_value = $urandom;
            high_value = $urandom;
            reg_write(low, low_value, 0);
            reg_write(low + 14'd1, high_value, 0);
            low_value = ~low_value;
            reg_write(low, low_value, 0);
            check_read(low, low_value, 32'hFFFFFFFF, {label, " low half"});
            check_read(low + 14'd1, high_value, 32'hFFFFFFFF, {label, " high half kept"});
            high_value = high_value ^ 32'h00FF00FF;
            reg_write(low + 14'd1, high_value, 0);
            check_read(low, low_value, 32'hFFFFFFFF, {label, " low half kept"});
        end
    endtask

    logic [13:0] probed[$];

    task automatic probe_refused(input string label);
        logic [13:0] addresses[$];
        logic [31:0] data;
        int lag;
        lag = case_lag();
        addresses.push_back(ADDR_LAG);
        addresses.push_back(BASE_SMP0);
        addresses.push_back(BASE_SMP1 + 14'($urandom_range(511)));
        addresses.push_back(BASE_WRK + 14'($urandom_range(1023)));
        addresses.push_back(BASE_CSP + 14'($urandom_range(1023)));
        addresses.push_back(BASE_SRF + 14'($urandom_range(1023)));
        addresses.push_back(BASE_CHP + 14'($urandom_range(127)));
        addresses.push_back(BASE_TWD + 14'($urandom_range(511)));
        foreach (addresses[i]) begin
            if (addresses[i] == ADDR_LAG) begin
                reg_write(ADDR_LAG, (lag == 16) ? 32'd15 : 32'(lag + 1), 1);
            end else begin
                reg_write(addresses[i], shadow.exists(addresses[i]) ? ~shadow[addresses[i]] : $urandom, 1);
            end
            reg_read(addresses[i], data, 1);
            probed.push_back(addresses[i]);
        end
        reg_read(ADDR_ID, data, 0);
        check_status(3'b001, 3'b001, label);
    endtask

    // register map, every memory while idle, refused accesses during a search, and requests that meet
    task automatic test_tables();
        expected_command search;
        logic [47:0] command;
        logic [31:0] data;
        logic [13:0] unmapped[$];
        int base;
        int lag;

        step("register map", 500.0);
        load_case("fit");
        lag = case_lag();
        check_read(ADDR_LAG, 32'd1, 32'h1F, "LAG reset value");
        check_status(3'b000, 3'b111, "STATUS while idle");
        reg_read(ADDR_ID, data, 0);
        reg_write(ADDR_ID, 32'h12345678, 1);
        reg_write(ADDR_STATUS, 32'h7, 1);
        reg_read(ADDR_ID, data, 0);
        unmapped = '{14'h0003, 14'h00FF, 14'h03FF, 14'h0C00, 14'h0FFF, 14'h1880, 14'h1BFF, 14'h1E00, 14'h2000,
                     14'h3FFF};
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], $urandom, 1);
            reg_read(unmapped[i], data, 1);
        end
        reg_write(ADDR_LAG, 32'd0, 1);
        reg_write(ADDR_LAG, 32'd17, 1);
        reg_write(ADDR_LAG, 32'd31, 1);
        check_read(ADDR_LAG, 32'd1, 32'h1F, "LAG after refused writes");
        reg_write(ADDR_LAG, 32'd16, 0);
        check_read(ADDR_LAG, 32'd16, 32'h1F, "LAG 16");

        step("scratch memories", 1000.0);
        for (int window = 0; window < 10; window++) begin
            logic [13:0] bases [10];
            int sizes [10];
            string names [10];
            bases = '{BASE_SMP0, BASE_SMP1, BASE_WRK, BASE_WRK + 14'd256, BASE_WRK + 14'd512, BASE_WRK + 14'd768,
                      BASE_SRF, BASE_CSP, BASE_CHP, BASE_TWD};
            sizes = '{512, 512, 256, 256, 256, 256, 1024, 1024, 128, 512};
            names = '{"SMP0", "SMP1", "WRK0", "WRK1", "WRK2", "WRK3", "SRF", "CSP", "CHP", "TWD"};
            scratch_words(bases[window], sizes[window], window >= 6, names[window]);
        end
        // the decoder must not fold unmapped addresses onto the tables
        reg_write(BASE_TWD, 32'h0BAD0001, 0);
        reg_write(BASE_CHP, 32'h0BAD0002, 0);
        reg_write(BASE_WRK, 32'h0BAD0003, 0);
        reg_write(14'h1E00, 32'h0BAD1001, 1);
        reg_write(14'h3C00, 32'h0BAD1002, 1);
        reg_write(14'h1880, 32'h0BAD1003, 1);
        reg_write(14'h0C00, 32'h0BAD1004, 1);
        check_read(BASE_TWD, 32'h0BAD0001, 32'hFFFFFFFF, "TWD word 0 after unmapped writes");
        check_read(BASE_CHP, 32'h0BAD0002, 32'hFFFFFFFF, "CHP word 0 after unmapped writes");
        check_read(BASE_WRK, 32'h0BAD0003, 32'hFFFFFFFF, "WRK0 word 0 after unmapped writes");

        step("load tables", 3000.0);
        apply_case_registers(1'b0);

        step("read tables back", 3000.0);
        for (int i = 0; i < case_writes; i++) begin
            reg_read(case_regs[2 * i][13:0], data, 0);
        end

        step("search with refused accesses", 3000.0);
        search = case_expectation(1'b1, command, base);
        wait_stream_drained();
        pause_stream();
        send_command(command, search);
        wait_capture_open(search);
        probed.delete();
        check_status(3'b101, 3'b101, "capture open");
        probe_refused("during the capture");
        for (int i = 0; i < BLOCK_SAMPLES; i++) begin
            sample_queue.push_back(case_samples[base + i][15:0]);
        end
        stream_pause = 1'b0;
        wait_stream_drained();
        #2000.0;
        check_status(3'b001, 3'b101, "rate bins");
        probe_refused("during the rate bins");
        wait_command(search);

        step("after the search", 500.0);
        foreach (probed[i]) begin
            if (shadowed(probed[i])) begin
                reg_read(probed[i], data, 0);
            end
        end
        check_read(BASE_SMP0, sample_word(base, BASE_SMP0), 32'hFFFFFFFF, "SMP0 word 0 after a refused write");
        // the surface holds the energy and rate bin of every peak
        foreach (search.records[i]) begin
            logic [63:0] record;
            logic [9:0] phase;
            record = search.records[i];
            phase = record[43:34];
            if (record[52]) begin
                check_read(BASE_SRF + 14'(2 * phase[8:0]) + 14'(phase[9]), {record[51:44], record[23:0]},
                           32'hFFFFFFFF, $sformatf("surface at the rank %0d peak", i));
            end
        end

        collision_sweep(1'b0, base);
        collision_sweep(1'b1, base);
    endtask

    // A fit against a table write or a read of a table the fit uses, the command moved one core cycle at a time
    // across the request. A granted read must return the stored word even though the fit starts right after it.
    task automatic collision_sweep(input bit reads, input int base);
        expected_command fit;
        logic [47:0] command;
        logic [63:0] record;
        logic [13:0] address;
        logic [31:0] value;
        real request_time;
        int refused;
        int granted;
        int lag;
        int case_lag_value;

        command = case_commands[case_command_count - 1][47:0];
        record = case_records[case_record_count - 1][63:0];
        case_lag_value = case_lag();
        refused = 0;
        granted = 0;
        for (int k = -3; k <= 12; k++) begin
            bit err;
            bit aborted;
            logic [31:0] rdata;
            step($sformatf("%s collision at %0d cycles", reads ? string'("read") : string'("write"), k), 200.0);
            command[43:40] = 4'(k + 3);
            record[59:56] = 4'(k + 3);
            fit = expect_records($sformatf("fit %0d cycles from a table %s", k, access_name(!reads)), command);
            fit.records.push_back(record);
            if (reads) begin
                case ((k + 3) % 3)
                    0: address = (k % 2 == 0 ? BASE_SMP0 : BASE_SMP1) + 14'($urandom_range(511));
                    1: address = BASE_TWD + 14'($urandom_range(511));
                    default: address = BASE_CHP + 14'($urandom_range(127));
                endcase
                value = $urandom;
            end else if (k % 2 == 0) begin
                address = BASE_CHP + 14'($urandom_range(127));
                value = shadow[address];
            end else begin
                address = ADDR_LAG;
                lag = shadow[ADDR_LAG];
                value = (lag == case_lag_value) ? case_lag_value + 1 : case_lag_value;
            end
            @(negedge clk_reg);
            request_time = $realtime + REG_PERIOD;
            fork
                reg_access(!reads, address, value, rdata, err, aborted);
                begin
                    #(request_time + REG_PERIOD / 2.0 + (k - 1) * core_period - $realtime);
                    send_command(command, fit);
                end
            join
            wait_command(fit);
            if (err) begin
                refused++;
            end else begin
                granted++;
            end
            if (reads && !err && address < BASE_WRK && rdata !== sample_word(base, address)) begin
                fail($sformatf("read of %h next to a fit returned %h, the block holds %h", address, rdata,
                               sample_word(base, address)));
            end
            if (!reads) begin
                reg_read(address, rdata, 0);
            end
        end
        note($sformatf("%s collision sweep: %0d accesses refused, %0d granted", reads ? string'("read")
                       : string'("write"), refused, granted));
        if (refused == 0 || granted == 0) begin
            fail("collision sweep did not cross the arbitration point");
        end
        if (!reads) begin
            reg_write(ADDR_LAG, case_lag_value, 0);
        end
    endtask

    // full-scale samples, with the stored words read back saturated
    task automatic test_corners();
        step("corners", 3000.0);
        load_case("corners");
        apply_case_registers(1'b1);
        gap_percent = 10;
        run_case(1'b1, 1'b0);
        step("stored samples", 500.0);
        check_sample_words(0, 0, 7, 1, "corners first words");
        check_sample_words(0, 248, 263, 1, "corners end of A, start of B");
        check_sample_words(0, 300, 511, 9, "corners block B");
    endtask

    task automatic test_plain(input string name);
        step(name, 3000.0);
        load_case(name);
        apply_case_registers(1'b1);
        gap_percent = 10;
        run_case(1'b1, 1'b0);
    endtask

    task automatic test_lag4();
        step("lag4", 3000.0);
        load_case("lag4");
        apply_case_registers(1'b1);
        check_read(ADDR_LAG, 32'd4, 32'h1F, "LAG of the lag4 case");
        run_case(1'b1, 1'b0);

        // lag 1 with a matched unit spectrum, whose peak clips the surface energy
        step("lag 1", 1000.0);
        load_case("clip");
        apply_case_registers(1'b1);
        check_read(ADDR_LAG, 32'd1, 32'h1F, "LAG of the clip case");
        run_case(1'b1, 1'b0);
    endtask

    // error records, the command buffer and result back-pressure
    task automatic test_commands();
        expected_command first;
        expected_command second;
        expected_command third;
        expected_command errors[$];
        logic [47:0] command;
        int accepted;

        step("error commands", 500.0);
        load_case("badcmd");
        apply_case_registers(1'b1);
        run_case(1'b0, 1'b1);
        ready_mode = 1;
        stall_max = 200;
        for (int opcode = 0; opcode < 16; opcode++) begin
            if (opcode != 1 && opcode != 2) begin
                command = {4'(opcode), 4'($urandom), 8'($urandom), 32'($urandom)};
                errors.push_back(expect_error($sformatf("opcode %0d", opcode), command, 4'd1));
                send_command(command, errors[errors.size() - 1]);
            end
        end
        command = {4'd1, 4'($urandom), 24'($urandom), 8'd0, 8'($urandom)};
        errors.push_back(expect_error("search of zero bins", command, 4'd2));
        send_command(command, errors[errors.size() - 1]);
        wait_all_commands();
        ready_mode = 0;

        step("command during a command", 500.0);
        res_hold = 1'b1;
        first = expect_error("first held command", {4'd3, 4'd1, 40'($urandom)}, 4'd1);
        second = expect_error("buffered command", {4'd4, 4'd2, 40'($urandom)}, 4'd1);
        third = expect_error("blocked command", {4'd5, 4'd3, 40'($urandom)}, 4'd1);
        send_command(first.command, first);
        send_command(second.command, second);
        if (second.accept_time - first.accept_time > 20 * core_period) begin
            fail("second command not taken into the buffer at once");
        end
        wait_core(8);
        check_status(3'b010, 3'b010, "buffer full");
        accepted = commands_accepted;
        fork
            send_command(third.command, third);
        join_none
        repeat ($urandom_range(3000, 500)) begin
            @(negedge clk_core);
            if (cmd_ready !== 1'b0) begin
                fail("cmd_ready high while the buffer is full");
            end
        end
        if (commands_accepted != accepted) begin
            fail("command accepted while the buffer was full");
        end
        res_hold = 1'b0;
        wait_command(third);
        if (third.accept_time < first.last_record_time) begin
            fail("third command accepted before the running command delivered its last record");
        end
        if (third.accept_time - first.last_record_time > 20 * core_period) begin
            fail($sformatf("cmd_ready took %0.0f cycles to rise after the last record",
                           (third.accept_time - first.last_record_time) / core_period));
        end

        step("searches under back-pressure", 4000.0);
        load_case("back2back");
        apply_case_registers(1'b1);
        ready_mode = 1;
        stall_max = 3000;
        gap_percent = 30;
        run_case(1'b1, 1'b1);
        ready_mode = 0;
        gap_percent = 0;
    endtask

    // command of the loaded case by index, with its records
    function automatic expected_command case_command_at(input int index, input bit retag,
                                                         output logic [47:0] command, output int base);
        next_command = 0;
        next_record = 0;
        next_sample = 0;
        for (int i = 0; i < index; i++) begin
            next_record += captures(case_commands[i][47:0]) ? 8 : 1;
            if (case_commands[i][47:44] == 4'd1) begin
                next_sample += BLOCK_SAMPLES;
            end
        end
        next_command = index;
        return case_expectation(retag, command, base);
    endfunction

    task automatic wait_case_samples(input int count);
        while (case_samples_sent < count) begin
            @(posedge clk_fe);
        end
    endtask

    task automatic restore_lag(input int lag);
        if (!shadow.exists(ADDR_LAG) || shadow[ADDR_LAG] != lag) begin
            reg_write(ADDR_LAG, lag, 0);
        end
    endtask

    task automatic held_command_after_core_reset(input string label);
        expected_command held;
        held = expect_error(label, {4'd7, 4'($urandom), 40'($urandom)}, 4'd1);
        send_command(held.command, held);
        if (held.accept_time < core_reset_rise) begin
            fail("command accepted during the core reset");
        end else if (held.accept_time - core_reset_rise > 12 * core_period) begin
            fail($sformatf("held command accepted %0.0f cycles after the core reset ended",
                           (held.accept_time - core_reset_rise) / core_period));
        end
        wait_command(held);
    endtask

    // a reset asserted in each core cycle of one register access
    task automatic register_reset_sweep(input bit core);
        logic [31:0] scratch [int];
        logic [31:0] rdata;
        logic [13:0] address;
        logic [31:0] value;
        real request_time;
        real start;
        int points;
        bit err;
        bit aborted;

        address = BASE_WRK;
        value = $urandom;
        start = $realtime;
        reg_write(address, value, 0);
        scratch[address] = value;
        points = int'((last_ack_fall_time - last_request_time) / core_period) + 4;
        note($sformatf("one register write takes %0.0f core cycles from request to acknowledge low",
                       (last_ack_fall_time - last_request_time) / core_period));
        for (int k = 0; k < points; k++) begin
            address = BASE_WRK + 14'(k % 1024);
            if (!scratch.exists(address)) begin
                reg_write(address, 32'(k), 0);
                scratch[address] = 32'(k);
            end
            value = $urandom;
            @(negedge clk_reg);
            request_time = $realtime + REG_PERIOD;
            fork
                reg_access(1'b1, address, value, rdata, err, aborted);
                begin
                    #(request_time + (k + 0.4) * core_period - $realtime);
                    pulse_resets(core, 1'b0, !core, RESET_MIN);
                end
            join
            if (core) begin
                if (aborted || err) begin
                    fail($sformatf("write held through a core reset at cycle %0d: aborted %0d, reg_err %0d", k,
                                   aborted, err));
                end
                check_read(address, value, 32'hFFFFFFFF, $sformatf("write with a core reset at cycle %0d", k));
            end else begin
                // the first access after the reset may find the old or the new word
                reg_read(address, rdata, 0);
                if (rdata !== value && rdata !== scratch[address]) begin
                    fail($sformatf("write cut by a register reset at cycle %0d left %h (old %h, new %h)", k,
                                   rdata, scratch[address], value));
                end
                value = ~value;
                reg_write(address, value, 0);
                check_read(address, value, 32'hFFFFFFFF, $sformatf("port after a register reset at cycle %0d", k));
            end
            scratch[address] = value;
        end
    endtask

    task automatic test_reset_core();
        expected_command search;
        logic [47:0] command;
        logic [31:0] data;
        int base;
        int lag;

        step("tables", 3000.0);
        load_case("fit");
        apply_case_registers(1'b1);
        lag = case_lag();
        load_case("back2back");

        step("core reset mid capture", 400.0);
        search = case_command_at(0, 1'b1, command, base);
        base = case_samples_sent;
        search_with_capture(command, search, 0);
        wait_case_samples(base + 700);
        @(negedge clk_core);
        #(0.3 * core_period);
        fork
            pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN);
            begin
                #20.0;
                held_command_after_core_reset("command held through a core reset");
            end
        join
        sample_queue.delete();
        if (!search.flushed) begin
            fail("search survived a core reset");
        end
        check_read(ADDR_LAG, 32'd1, 32'h1F, "LAG after a core reset");
        check_status(3'b000, 3'b111, "STATUS after a core reset");
        reg_read(BASE_TWD + 14'd2, data, 0);
        reg_read(BASE_CSP + 14'd77, data, 0);
        reg_read(BASE_CHP + 14'd5, data, 0);

        step("request held through a core reset", 50.0);
        fork
            pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN + $urandom_range(200));
            begin
                #30.0;
                reg_write(ADDR_LAG, lag, 0);
                if (last_ack_time < core_reset_rise) begin
                    fail("register request acknowledged during the core reset");
                end
            end
        join
        check_read(ADDR_LAG, lag, 32'h1F, "LAG written across a core reset");

        step("core reset mid search", 400.0);
        search = case_command_at(0, 1'b1, command, base);
        issue(command, search, base);
        wait_stream_drained();
        #(3000.0 + $urandom_range(30000));
        pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN);
        if (!search.flushed) begin
            fail("search survived a core reset");
        end
        wait_core(400);
        restore_lag(lag);

        step("core reset mid result handshake", 400.0);
        search = case_command_at(1, 1'b1, command, base);
        hold_after = records_taken + 3;
        issue(command, search, base);
        while (!(records_taken == hold_after && res_valid)) begin
            @(negedge clk_core);
        end
        wait_core($urandom_range(20));
        pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN + $urandom_range(100));
        hold_after = -1;
        if (!search.flushed || search.received != 3) begin
            fail("records of a search reset mid handshake");
        end
        wait_core(400);
        restore_lag(lag);

        step("core reset across a register access", 500.0);
        register_reset_sweep(1'b1);
        restore_lag(lag);

        // the acknowledge must stay up until the request falls, whatever the core does meanwhile
        step("core reset while a request is held after its acknowledge", 100.0);
        ack_hold_cycles = 8;
        for (int k = 0; k < 4; k++) begin
            fork
                reg_read(ADDR_ID, data, 0);
                begin
                    @(posedge reg_ack);
                    #((k + 0.3) * REG_PERIOD);
                    pulse_resets(1'b1, 1'b0, 1'b0, RESET_MIN);
                end
            join
        end
        ack_hold_cycles = 0;
        restore_lag(lag);

        step("search after core resets", 400.0);
        search = case_command_at(1, 1'b1, command, base);
        issue(command, search, base);
        wait_command(search);
    endtask

    task automatic test_reset_fe();
        expected_command search;
        expected_command fit;
        logic [47:0] command;
        logic [31:0] data;
        int base;
        int first;
        int lag;

        step("tables", 3000.0);
        load_case("fit");
        apply_case_registers(1'b1);
        lag = case_lag();
        load_case("back2back");

        step("front-end reset mid capture", 400.0);
        search = case_command_at(0, 1'b1, command, base);
        search.records.delete();
        search.records.push_back(error_record(command[43:40], 4'd3));
        first = case_samples_sent;
        search_with_capture(command, search, base);
        wait_case_samples(first + 600);
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN + $urandom_range(150));
        sample_queue.delete();
        wait_command(search);
        note($sformatf("s_axis_tready rose %0.1f ns after the front-end reset", tready_rise_time - fe_reset_rise));

        // each point cuts the capture one core cycle later after a sample transfer
        for (int k = 0; k < 16; k++) begin
            step($sformatf("front-end reset %0d cycles after a sample", k), 100.0);
            search = case_command_at(0, 1'b1, command, base);
            search.records.delete();
            search.records.push_back(error_record(command[43:40], 4'd3));
            first = case_samples_sent;
            search_with_capture(command, search, base);
            wait_case_samples(first + 40);
            #((k + 0.3) * core_period);
            pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN);
            sample_queue.delete();
            wait_command(search);
        end

        step("front-end reset in the rate bins and the result handshake", 400.0);
        search = case_command_at(0, 1'b1, command, base);
        hold_after = records_taken + 2;
        issue(command, search, base);
        wait_stream_drained();
        #1000.0;
        fork
            pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN);
            begin
                #20.0;
                reg_write(BASE_WRK + 14'd9, $urandom, 1);
                reg_read(ADDR_ID, data, 0);
                check_status(3'b001, 3'b001, "STATUS during a front-end reset");
            end
        join
        while (!(records_taken == hold_after && res_valid)) begin
            @(negedge clk_core);
        end
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN);
        hold_after = -1;
        wait_command(search);

        // near the end of the capture either outcome is allowed, but not a hang or a wrong record
        for (int point = 0; point < 2; point++) begin
            step($sformatf("front-end reset at the end of a capture, point %0d", point), 400.0);
            search = case_command_at(1, 1'b1, command, base);
            search.capture_may_fail = 1'b1;
            first = case_samples_sent;
            search_with_capture(command, search, base);
            wait_case_samples(first + BLOCK_SAMPLES);
            #(point == 0 ? 0.5 * core_period : 2.0 * FE_PERIOD);
            pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN);
            wait_command(search);
            note($sformatf("front-end reset %s after the last sample: %s",
                           point == 0 ? string'("half a core cycle") : string'("two clk_fe cycles"),
                           search.failed_capture ? string'("error record 3") : string'("search completed")));
        end

        step("fit across a front-end reset", 600.0);
        load_case("fit");
        search = case_command_at(0, 1'b1, command, base);
        command[15:8] = 8'd1;
        search = expect_loose_search("single-bin search of the fit samples", command);
        issue(command, search, base);
        wait_command(search);
        fit = case_command_at(1, 1'b1, command, base);
        send_command(command, fit);
        wait_core(300);
        pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN);
        wait_command(fit);
        fit = case_command_at(1, 1'b1, command, base);
        fork
            pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN);
            begin
                #30.0;
                send_command(command, fit);
            end
        join
        wait_command(fit);
    endtask

    task automatic test_reset_reg();
        expected_command search;
        logic [47:0] command;
        logic [31:0] data;
        int base;
        int first;
        int lag;

        step("register reset across a register access", 1000.0);
        register_reset_sweep(1'b0);

        step("tables", 3000.0);
        load_case("fit");
        apply_case_registers(1'b1);
        lag = case_lag();
        load_case("back2back");

        step("register resets during a search", 600.0);
        search = case_command_at(0, 1'b1, command, base);
        hold_after = records_taken + 4;
        first = case_samples_sent;
        search_with_capture(command, search, base);
        wait_case_samples(first + 500);
        fork
            reg_read(ADDR_STATUS, data, -1);
            begin
                #($urandom_range(200));
                pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN);
            end
        join
        check_status(3'b101, 3'b101, "first access after a register reset in the capture");
        wait_stream_drained();
        #2000.0;
        fork
            reg_write(BASE_TWD + 14'd3, ~shadow[BASE_TWD + 14'd3], -1);
            begin
                #($urandom_range(200));
                pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN + $urandom_range(200));
            end
        join
        check_status(3'b001, 3'b101, "first access after a register reset in the rate bins");
        reg_read(ADDR_ID, data, 0);
        while (!(records_taken == hold_after && res_valid)) begin
            @(negedge clk_core);
        end
        fork
            reg_read(ADDR_ID, data, -1);
            begin
                #($urandom_range(100));
                pulse_resets(1'b0, 1'b0, 1'b1, RESET_MIN);
            end
        join
        reg_read(ADDR_ID, data, 0);
        hold_after = -1;
        wait_command(search);
        reg_read(BASE_TWD + 14'd3, data, 0);
    endtask

    // random traffic on every port, then resets of the minimum length alone or together
    bit traffic_stop = 1'b0;
    int traffic_running = 0;
    bit blocks_ready = 1'b0;

    task automatic command_traffic();
        expected_command expectation;
        logic [47:0] command;
        int base;
        int choice;
        while (!traffic_stop) begin
            choice = $urandom_range(99);
            if (choice < 35) begin
                command = {4'(3 + $urandom_range(12)), 4'($urandom), 40'($urandom)};
                expectation = expect_error("random bad command", command, 4'd1);
                send_command(command, expectation);
            end else if (choice < 70 && blocks_ready) begin
                expectation = case_command_at(1, 1'b1, command, base);
                send_command(command, expectation);
            end else begin
                expectation = case_command_at(0, 1'b1, command, base);
                command[15:8] = 8'd1;
                expectation = expect_loose_search("random single-bin search", command);
                issue(command, expectation, base);
                wait_command(expectation);
                if (expectation.done && !expectation.failed_capture) begin
                    blocks_ready = 1'b1;
                end
            end
            wait_core($urandom_range(400));
        end
        traffic_running--;
    endtask

    task automatic register_traffic(input int lag);
        logic [13:0] address;
        logic [31:0] data;
        logic [31:0] rdata;
        bit err;
        bit aborted;
        int choice;
        while (!traffic_stop) begin
            choice = $urandom_range(99);
            case ($urandom_range(2))
                0: address = BASE_TWD + 14'($urandom_range(511));
                1: address = BASE_CSP + 14'($urandom_range(1023));
                default: address = BASE_CHP + 14'($urandom_range(127));
            endcase
            if (choice < 15) begin
                reg_access(1'b0, ADDR_ID, 32'd0, rdata, err, aborted);
            end else if (choice < 30) begin
                reg_access(1'b0, ADDR_STATUS, 32'd0, rdata, err, aborted);
            end else if (choice < 45) begin
                reg_access(1'b0, ADDR_LAG, 32'd0, rdata, err, aborted);
            end else if (choice < 70) begin
                reg_access(1'b0, address, 32'd0, rdata, err, aborted);
            end else if (choice < 88) begin
                data = shadow.exists(address) ? shadow[address] : 32'd0;
                reg_access(1'b1, address, data, rdata, err, aborted);
            end else begin
                reg_access(1'b1, ADDR_LAG, lag, rdata, err, aborted);
            end
            wait_reg($urandom_range(12));
        end
        traffic_running--;
    endtask

    task automatic pulse_one(input int which, input real delay);
        #(delay);
        pulse_resets(which == 0, which == 1, which == 2, RESET_MIN);
    endtask

    task automatic test_reset_random();
        expected_command fit;
        logic [47:0] command;
        logic [31:0] data;
        int base;
        int lag;
        int rounds;
        int kind;
        bit core;
        bit front;
        bit register;
        bit staggered;
        string kinds [7] = '{"core", "front end", "register", "all together", "core and front end",
                             "core and register", "front end and register"};

        step("tables", 3000.0);
        load_case("fit");
        apply_case_registers(1'b1);
        lag = case_lag();
        fe_reset_lenient = 1'b1;
        blocks_ready = 1'b0;
        if (!$value$plusargs("rounds=%d", rounds)) begin
            rounds = 4;
        end
        for (int round = 0; round < rounds; round++) begin
            kind = ((seed - 1) * 4 + round) % 7;
            core = kind == 0 || kind == 3 || kind == 4 || kind == 5;
            front = kind == 1 || kind == 3 || kind == 4 || kind == 6;
            register = kind == 2 || kind == 3 || kind == 5 || kind == 6;
            staggered = kind >= 3 && $urandom_range(1);
            step($sformatf("round %0d: %s reset%s", round, kinds[kind],
                           staggered ? string'(", staggered") : string'("")), 1500.0);
            traffic_stop = 1'b0;
            traffic_running = 2;
            ready_mode = 1;
            stall_max = 300;
            gap_percent = 20;
            fork
                command_traffic();
                register_traffic(lag);
            join_none
            #(1000.0 * $urandom_range(150, 10));
            traffic_stop = 1'b1;
            note($sformatf("%s reset of %0.0f ns", kinds[kind], RESET_MIN));
            fork
                if (core) pulse_one(0, 0.0);
                if (front) pulse_one(1, staggered ? $urandom_range(150) : 0.0);
                if (register) pulse_one(2, staggered ? $urandom_range(150) : 0.0);
                begin
                    expected_command held;
                    #30.0;
                    held = expect_error("command held across the reset", {4'd6, 4'($urandom), 40'($urandom)}, 4'd1);
                    send_command(held.command, held);
                end
                begin
                    #30.0;
                    reg_read(ADDR_ID, data, 0);
                end
            join
            // and again in the first cycle after the last reset ends
            fork
                begin
                    expected_command after;
                    after = expect_error("command after the reset", {4'd8, 4'($urandom), 40'($urandom)}, 4'd1);
                    send_command(after.command, after);
                end
                reg_read(ADDR_STATUS, data, 0);
            join
            while (traffic_running > 0) begin
                @(negedge clk_core);
            end
            ready_mode = 0;
            wait_all_commands();
            restore_lag(lag);
            check_status(3'b000, 3'b111, "STATUS after the reset");
            if (!blocks_ready) begin
                command = case_commands[0][47:0];
                command[15:8] = 8'd1;
                fit = expect_loose_search("single-bin search after the reset", command);
                issue(command, fit, 0);
                wait_command(fit);
            end
            fit = case_command_at(1, 1'b1, command, base);
            send_command(command, fit);
            wait_command(fit);
            blocks_ready = 1'b1;
        end
        fe_reset_lenient = 1'b0;
        gap_percent = 0;
    endtask

    // each test runs in its own process, which keeps the compiled procedures small
    string test_names [13] = '{"workload", "fit", "back2back", "tables", "corners", "saturate", "weak", "lag4",
                               "commands", "reset_core", "reset_fe", "reset_reg", "reset_random"};
    int test_running = -1;

    initial begin : run_workload
        forever begin
            wait (test_running == 0);
            test_workload();
            test_running = -1;
        end
    end

    initial begin : run_fit
        forever begin
            wait (test_running == 1);
            test_fit();
            test_running = -1;
        end
    end

    initial begin : run_back2back
        forever begin
            wait (test_running == 2);
            test_back2back();
            test_running = -1;
        end
    end

    initial begin : run_tables
        forever begin
            wait (test_running == 3);
            test_tables();
            test_running = -1;
        end
    end

    initial begin : run_corners
        forever begin
            wait (test_running == 4);
            test_corners();
            test_running = -1;
        end
    end

    initial begin : run_saturate
        forever begin
            wait (test_running == 5);
            test_plain("saturate");
            test_plain("lane_saturation");
            test_running = -1;
        end
    end

    initial begin : run_weak
        forever begin
            wait (test_running == 6);
            test_plain("weak");
            test_running = -1;
        end
    end

    initial begin : run_lag4
        forever begin
            wait (test_running == 7);
            test_lag4();
            test_running = -1;
        end
    end

    initial begin : run_commands
        forever begin
            wait (test_running == 8);
            test_commands();
            test_running = -1;
        end
    end

    initial begin : run_reset_core
        forever begin
            wait (test_running == 9);
            test_reset_core();
            test_running = -1;
        end
    end

    initial begin : run_reset_fe
        forever begin
            wait (test_running == 10);
            test_reset_fe();
            test_running = -1;
        end
    end

    initial begin : run_reset_reg
        forever begin
            wait (test_running == 11);
            test_reset_reg();
            test_running = -1;
        end
    end

    initial begin : run_reset_random
        forever begin
            wait (test_running == 12);
            test_reset_random();
            test_running = -1;
        end
    end

    task automatic run_test(input string name);
        int index;
        index = -1;
        foreach (test_names[i]) begin
            if (test_names[i] == name) begin
                index = i;
            end
        end
        if (index < 0) begin
            fail($sformatf("unknown test %s", name));
        end else begin
            test_running = index;
            wait (test_running == -1);
        end
    endtask

    initial begin : main
        string second_test;
        if (!$value$plusargs("test=%s", test_list)) begin
            test_list = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        shadow[ADDR_LAG] = 32'd1;
        step("reset", 20.0);
        initial_reset();
        note($sformatf("test %s, seed %0d, core period %0.3f ns", test_list, seed, core_period));
        run_test(test_list);

        // a second test in the same run saves a table load
        if ($value$plusargs("also=%s", second_test)) begin
            note($sformatf("test %s", second_test));
            run_test(second_test);
            test_list = {test_list, " and ", second_test};
        end

        step("drain", 50.0);
        wait_all_commands();
        wait_core(200);
        if (expectations.size() != 0) begin
            fail("records outstanding at the end");
        end
        note($sformatf("cmd_ready rose at most %0d cycles after a core reset", ready_after_reset_max));
        note($sformatf("cmd_ready was low in %0d cycles with the buffer empty", ready_low_empty));
        note($sformatf("%0d commands, %0d records, %0d mismatching, %0d register accesses granted, %0d refused",
                       commands_accepted, records_taken, record_mismatches, accesses_granted, accesses_refused));
        finish_bench();
    end

endmodule
