module coho_slope_fit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fit_start,
    input  wire        wipe_done,
    input  wire        ang_valid,
    input  wire [15:0] ang,
    output wire        fit_done,
    output wire [15:0] fit_slope,
    output wire [15:0] fit_theta0
);

    reg  [2:0]         index_q;
    reg  [15:0]        previous_q;
    reg  signed [18:0] phase_q;
    reg                phase_valid_q;
    reg  [2:0]         phase_index_q;
    reg  signed [21:0] term_q;
    reg                term_valid_q;
    reg                term_last_q;
    reg                term_negative_q;
    reg  signed [23:0] sum_q;
    reg                sum_ready_q;
    reg  signed [33:0] scaled_high_q;
    reg  signed [33:0] scaled_low_q;
    reg                scaled_ready_q;
    reg  [15:0]        slope_q;
    reg  [15:0]        theta0_q;
    reg                done_q;

    wire [15:0]        difference;
    wire signed [18:0] phase_next;
    wire [2:0]         weight;
    wire signed [21:0] phase_wide;
    wire signed [21:0] magnitude;
    wire signed [23:0] term_wide;
    wire signed [33:0] sum_wide;
    wire signed [33:0] scaled;

    // unwrapping by 16-bit differences
    assign difference = ang - previous_q;
    assign phase_next = (index_q == 3'd0) ? 19'sd0 : phase_q + {{3{difference[15]}}, difference};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_q <= 3'd0;
            phase_valid_q <= 1'b0;
        end else begin
            phase_valid_q <= ang_valid;
            if (fit_start) begin
                index_q <= 3'd0;
            end else if (ang_valid) begin
                index_q <= index_q + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (ang_valid) begin
            previous_q <= ang;
            phase_q <= phase_next;
            phase_index_q <= index_q;
            if (index_q == 3'd0) begin
                theta0_q <= ang;
            end
        end
    end

    // weight |2g - 7|, always odd
    assign weight = phase_index_q[2] ? {phase_index_q[1:0], 1'b1} : {~phase_index_q[1:0], 1'b1};
    assign phase_wide = {{3{phase_q[18]}}, phase_q};
    assign magnitude = phase_wide + (weight[1] ? (phase_wide <<< 1) : 22'sd0) + (weight[2] ? (phase_wide <<< 2) : 22'sd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid_q <= 1'b0;
            term_last_q <= 1'b0;
        end else begin
            term_valid_q <= phase_valid_q;
            term_last_q <= phase_valid_q & (phase_index_q == 3'd7);
        end
    end

    always @(posedge clk) begin
        term_q <= magnitude;
        term_negative_q <= ~phase_index_q[2];
    end

    // N = sum of (2g - 7) P[g]
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_ready_q <= 1'b0;
        end else begin
            sum_ready_q <= term_valid_q & term_last_q;
        end
    end

    assign term_wide = {{2{term_q[21]}}, term_q};

    always @(posedge clk) begin
        if (fit_start) begin
            sum_q <= 24'sd0;
        end else if (term_valid_q) begin
            sum_q <= term_negative_q ? sum_q - term_wide : sum_q + term_wide;
        end
    end

    // slope = (780 N + 2^15) >>> 16, 780 = 512 + 256 + 8 + 4
    assign sum_wide = {{10{sum_q[23]}}, sum_q};
    assign scaled = scaled_high_q + scaled_low_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_ready_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            scaled_ready_q <= sum_ready_q;
            done_q <= wipe_done | scaled_ready_q;
        end
    end

    always @(posedge clk) begin
        scaled_high_q <= (sum_wide <<< 9) + (sum_wide <<< 8);
        scaled_low_q <= (sum_wide <<< 3) + (sum_wide <<< 2) + 34'sd32768;
        if (scaled_ready_q) begin
            slope_q <= scaled[31:16];
        end
    end

    assign fit_done = done_q;
    assign fit_slope = slope_q;
    assign fit_theta0 = theta0_q;

endmodule
