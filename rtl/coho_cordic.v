module coho_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        seg_valid,
    input  wire [22:0] seg_re,
    input  wire [22:0] seg_im,
    output wire        ang_valid,
    output wire [15:0] ang
);

    reg                busy_q;
    reg                add_q;
    reg  [3:0]         iter_q;
    reg  signed [25:0] x_shift_q;
    reg  signed [25:0] y_shift_q;
    reg                up_q;
    reg  signed [25:0] x_q;
    reg  signed [25:0] y_q;
    reg  [15:0]        z_q;
    reg                valid_q;
    reg  [15:0]        step_angle;

    wire signed [25:0] x_in;
    wire signed [25:0] y_in;
    wire               flip;

    assign x_in = {{3{seg_re[22]}}, seg_re};
    assign y_in = {{3{seg_im[22]}}, seg_im};
    assign flip = x_in[25];

    // atan(2^-i) in units of 2^-16 turn
    always @(*) begin
        case (iter_q)
            4'd0: step_angle = 16'd8192;
            4'd1: step_angle = 16'd4836;
            4'd2: step_angle = 16'd2555;
            4'd3: step_angle = 16'd1297;
            4'd4: step_angle = 16'd651;
            4'd5: step_angle = 16'd326;
            4'd6: step_angle = 16'd163;
            4'd7: step_angle = 16'd81;
            4'd8: step_angle = 16'd41;
            4'd9: step_angle = 16'd20;
            4'd10: step_angle = 16'd10;
            4'd11: step_angle = 16'd5;
            4'd12: step_angle = 16'd3;
            4'd13: step_angle = 16'd1;
            4'd14: step_angle = 16'd1;
            default: step_angle = 16'd0;
        endcase
    end

    // control
    // An iteration takes two cycles, shift then add, because a variable shift and a 26-bit add do not fit one
    // cycle together. Segment sums arrive 128 cycles apart, so there is time.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            add_q <= 1'b0;
            iter_q <= 4'd0;
            valid_q <= 1'b0;
        end else begin
            valid_q <= busy_q & add_q & (iter_q == 4'd14);
            if (seg_valid) begin
                busy_q <= 1'b1;
                add_q <= 1'b0;
                iter_q <= 4'd0;
            end else if (busy_q) begin
                add_q <= ~add_q;
                if (add_q) begin
                    iter_q <= iter_q + 4'd1;
                    if (iter_q == 4'd14) begin
                        busy_q <= 1'b0;
                    end
                end
            end
        end
    end

    // vectoring
    always @(posedge clk) begin
        x_shift_q <= x_q >>> iter_q;
        y_shift_q <= y_q >>> iter_q;
        up_q <= ~y_q[25];
        if (seg_valid) begin
            x_q <= flip ? -x_in : x_in;
            y_q <= flip ? -y_in : y_in;
            z_q <= flip ? 16'd32768 : 16'd0;
        end else if (busy_q & add_q) begin
            if (up_q) begin
                x_q <= x_q + y_shift_q;
                y_q <= y_q - x_shift_q;
                z_q <= z_q + step_angle;
            end else begin
                x_q <= x_q - y_shift_q;
                y_q <= y_q + x_shift_q;
                z_q <= z_q - step_angle;
            end
        end
    end

    assign ang_valid = valid_q;
    assign ang = z_q;

endmodule
