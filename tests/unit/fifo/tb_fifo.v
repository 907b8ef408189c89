`timescale 1ns/1ps

module tb_fifo;

    localparam real FE_PERIOD = 48.876;
    localparam real CORE_PERIOD = 8.47;
    localparam real RESET_LENGTH = 200.0;
    localparam ROUNDS = 40;

    reg clk_fe = 1'b0;
    reg clk_core = 1'b0;
    reg rst_fe_pin_n = 1'b0;
    reg rst_core_pin_n = 1'b0;
    reg [31:0] seed = 32'd3;
    real fe_phase;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        fe_phase = ($urandom(seed) % 1000) / 1000.0 * 40.0 + 1.0;
        #(fe_phase);
        forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
    end

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // domain resets as the top builds them
    wire rst_fe_n;
    wire rst_core_n;

    coho_reset_sync u_fe_reset (.clk(clk_fe), .rst_in_n(rst_fe_pin_n), .test_mode(1'b0), .rst_out_n(rst_fe_n),
                                .clear_out());
    coho_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_pin_n), .test_mode(1'b0),
                                  .rst_out_n(rst_core_n), .clear_out());

    // the FIFO alone, written and read by the bench
    reg         fifo_wr = 1'b0;
    reg  [16:0] fifo_wdata = 17'd0;
    reg         fifo_pop = 1'b0;
    wire [3:0]  fifo_level;
    wire        core_reset_fe;
    wire        fe_reset_core;
    wire        fifo_valid;
    wire [16:0] fifo_data;

    coho_sample_fifo u_fifo (
        .clk_fe(clk_fe), .gclk_fe(clk_fe), .rst_fe_n(rst_fe_n), .fifo_wr(fifo_wr), .fifo_wdata(fifo_wdata),
        .fifo_level(fifo_level), .core_reset_fe(core_reset_fe), .clk_core(clk_core), .rst_core_n(rst_core_n),
        .fifo_pop(fifo_pop), .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fe_reset_core(fe_reset_core)
    );

    integer errors = 0;
    integer checked_pops = 0;
    integer checked_views = 0;

    // entries written and not yet read, oldest first
    reg [16:0] queue [0:255];
    integer head = 0;
    integer tail = 0;
    reg [16:0] next_word = 17'd1;
    reg        quiet = 1'b0;

    // write side, as the front end drives it: one sample a cycle while the FIFO has room
    reg fe_clear;
    reg core_clear;

    always @(posedge clk_fe) begin
        fe_clear = !rst_fe_n || core_reset_fe;
        core_clear = !rst_core_n || fe_reset_core;
        if (fifo_wr && !fe_clear) begin
            queue[tail % 256] = fifo_wdata;
            tail = tail + 1;
        end
        // a side cleared while the other side is clear too leaves nothing to read
        if (fe_clear && core_clear) begin
            head = tail;
        end
        #1;
        fifo_wr <= !(!rst_fe_n || core_reset_fe) && !quiet && fifo_level < 4'd6 && ($urandom % 8 != 0);
        fifo_wdata <= {next_word[16], next_word[15:0]};
        next_word <= next_word + 17'd1;
    end

    // read side: every entry read must be the oldest one written and not yet read
    always @(posedge clk_core) begin
        if (!rst_core_n || fe_reset_core) begin
            head = tail;
        end else if (fifo_pop && fifo_valid) begin
            checked_pops = checked_pops + 1;
            if (head == tail) begin
                $display("FAIL %0t: read of an entry that was never written (data %h)", $realtime, fifo_data);
                errors = errors + 1;
            end else begin
                if (fifo_data !== queue[head % 256]) begin
                    $display("FAIL %0t: read %h, the oldest entry is %h", $realtime, fifo_data, queue[head % 256]);
                    errors = errors + 1;
                end
                head = head + 1;
            end
        end
        #1;
        fifo_pop <= ($urandom % 4 != 0);
    end

    // The front end's view of the read pointer, the write count less fifo_level, may only move forward, by at
    // most the eight entries of the FIFO, while no reset is seen on that side.
    reg [3:0] written = 4'd0;
    reg [3:0] view;
    reg [3:0] view_before = 4'd0;
    reg       view_valid = 1'b0;

    always @(posedge clk_fe) begin
        if (!rst_fe_n || core_reset_fe) begin
            written <= 4'd0;
        end else if (fifo_wr) begin
            written <= written + 4'd1;
        end
    end

    always @(negedge clk_fe) begin
        if (!rst_fe_n || core_reset_fe) begin
            view_valid = 1'b0;
        end else begin
            view = written - fifo_level;
            checked_views = checked_views + 1;
            if (fifo_level > 4'd8) begin
                $display("FAIL %0t: fifo_level %0d in an eight-entry FIFO", $realtime, fifo_level);
                errors = errors + 1;
            end
            if (view_valid && (view - view_before) > 4'd8) begin
                $display("FAIL %0t: read pointer seen by the front end moved from %0d to %0d", $realtime,
                         view_before, view);
                errors = errors + 1;
            end
            view_before = view;
            view_valid = 1'b1;
        end
    end

    // Each reset is asserted just before an edge of the other clock, inside the window where the synchronizers
    // there may take the pointer change and the reset flag one edge apart. The stream pauses before a front-end
    // reset, so the FIFO is empty and any read before the reset flag arrives is of an entry never written.
    integer round;
    integer settle;

    initial begin
        #300;
        rst_fe_pin_n = 1'b1;
        rst_core_pin_n = 1'b1;
        #2000;
        for (round = 0; round < ROUNDS; round = round + 1) begin
            settle = 20 + ($urandom % 40);
            repeat (settle) @(posedge clk_fe);
            quiet = 1'b1;
            repeat (4) @(posedge clk_fe);
            @(posedge clk_core);
            #(CORE_PERIOD - 0.2 - ($urandom % 10) * 0.1);
            rst_fe_pin_n = 1'b0;
            #(RESET_LENGTH);
            rst_fe_pin_n = 1'b1;
            quiet = 1'b0;

            repeat (settle) @(posedge clk_fe);
            @(posedge clk_fe);
            #(FE_PERIOD - 0.2 - ($urandom % 10) * 0.1);
            rst_core_pin_n = 1'b0;
            #(RESET_LENGTH);
            rst_core_pin_n = 1'b1;
        end
        repeat (40) @(posedge clk_fe);
        $display("%0d resets of each side, %0d reads and %0d front-end views checked", ROUNDS, checked_pops,
                 checked_views);
        if (errors == 0 && checked_pops > 0) begin
            $display("PASS tb_fifo");
        end else begin
            $display("FAIL tb_fifo: %0d errors", errors);
        end
        $finish;
    end

endmodule
