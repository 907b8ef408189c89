module coho_lane (
    input  wire        clk,
    input  wire [31:0] in_p,
    input  wire [31:0] in_q,
    input  wire [31:0] coef,
    input  wire        fwd,
    input  wire        swap,
    input  wire        conj,
    input  wire        unit,
    input  wire        halve,
    input  wire        bypass,
    output wire [31:0] out_i,
    output wire [31:0] out_j
);

    // (v + 1) >>> 1 of a 17-bit value, kept to 16 bits
    function [15:0] half_round;
        input [16:0] v;
        reg [16:0] r;
        begin
            r = v + 17'd1;
            half_round = r[16:1];
        end
    endfunction

    // limit to -32767..+32767
    function [15:0] sat17;
        input [16:0] v;
        begin
            if (!v[16] && v[15]) begin
                sat17 = 16'h7fff;
            end else if (v[16] && !v[15]) begin
                sat17 = 16'h8001;
            end else if (v[15:0] == 16'h8000) begin
                sat17 = 16'h8001;
            end else begin
                sat17 = v[15:0];
            end
        end
    endfunction

    function [15:0] sat18;
        input [17:0] v;
        begin
            if (!v[17] && (v[16:15] != 2'b00)) begin
                sat18 = 16'h7fff;
            end else if (v[17] && ((v[16:15] != 2'b11) || (v[14:0] == 15'd0))) begin
                sat18 = 16'h8001;
            end else begin
                sat18 = v[15:0];
            end
        end
    endfunction

    // input stage: forward add and subtract, or operand routing
    wire [16:0] p_re = {in_p[15], in_p[15:0]};
    wire [16:0] p_im = {in_p[31], in_p[31:16]};
    wire [16:0] q_re = {in_q[15], in_q[15:0]};
    wire [16:0] q_im = {in_q[31], in_q[31:16]};
    wire [31:0] fwd_sum = {half_round(p_im + q_im), half_round(p_re + q_re)};
    wire [31:0] fwd_diff = {half_round(p_im - q_im), half_round(p_re - q_re)};

    reg [31:0] mul_in;
    reg [31:0] pass_in;

    always @(posedge clk) begin
        if (fwd) begin
            mul_in <= fwd_diff;
            pass_in <= fwd_sum;
        end else if (swap) begin
            mul_in <= in_p;
            pass_in <= in_q;
        end else begin
            mul_in <= in_q;
            pass_in <= in_p;
        end
    end

    // multiplier, three stages
    wire [17:0] prod_re;
    wire [17:0] prod_im;

    coho_cmul u_cmul (
        .clk(clk),
        .a(mul_in),
        .b(coef),
        .conj(conj),
        .unit(unit),
        .p_re(prod_re),
        .p_im(prod_im)
    );

    reg [31:0] pass_d1;
    reg [31:0] pass_d2;
    reg [31:0] pass_d3;

    always @(posedge clk) begin
        pass_d1 <= pass_in;
        pass_d2 <= pass_d1;
        pass_d3 <= pass_d2;
    end

    // inverse add and subtract, saturated or halved
    wire [31:0] product = {sat18(prod_im), sat18(prod_re)};
    wire [31:0] inv_u = swap ? product : pass_d3;
    wire [31:0] inv_v = swap ? pass_d3 : product;
    wire [16:0] u_re = {inv_u[15], inv_u[15:0]};
    wire [16:0] u_im = {inv_u[31], inv_u[31:16]};
    wire [16:0] v_re = {inv_v[15], inv_v[15:0]};
    wire [16:0] v_im = {inv_v[31], inv_v[31:16]};
    wire [16:0] sum_re = u_re + v_re;
    wire [16:0] sum_im = u_im + v_im;
    wire [16:0] diff_re = u_re - v_re;
    wire [16:0] diff_im = u_im - v_im;
    wire [31:0] inv_i = halve ? {half_round(sum_im), half_round(sum_re)} : {sat17(sum_im), sat17(sum_re)};
    wire [31:0] inv_j = halve ? {half_round(diff_im), half_round(diff_re)} : {sat17(diff_im), sat17(diff_re)};

    // forward product keeps its low 16 bits, because the forward stages never exceed them
    wire [31:0] fwd_j = {prod_im[15:0], prod_re[15:0]};

    reg [31:0] out_i_q;
    reg [31:0] out_j_q;

    always @(posedge clk) begin
        if (fwd) begin
            out_i_q <= pass_d3;
            out_j_q <= fwd_j;
        end else begin
            out_i_q <= inv_i;
            out_j_q <= inv_j;
        end
    end

    // pass 0 spends this stage on the lag product, so the round register is skipped
    assign out_i = bypass ? pass_d3 : out_i_q;
    assign out_j = bypass ? fwd_j : out_j_q;

endmodule
