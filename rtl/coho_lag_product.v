module coho_lag_product #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire [4:0]   lag,
    input  wire [31:0]  smp0_rdata,
    input  wire [31:0]  smp1_rdata,
    input  wire         shift,
    input  wire         prime,
    output reg  [127:0] lag_y
);

    // x conj(l) of two 8-bit complex samples {q, i}, exact in 16 bits, as two booth radix-4 trees
    localparam W = 17;

    // sign-extension constant of eight booth rows, mod 2^17
    localparam [W-1:0] EXTEND = 17'h15600;

    function [2:0] booth;
        input [7:0] v;
        input integer k;
        reg low;
        begin
            low = (k == 0) ? 1'b0 : v[2*k-1];
            booth[0] = v[2*k] ^ low;
            booth[1] = (v[2*k+1] ^ v[2*k]) & ~(v[2*k] ^ low);
            booth[2] = v[2*k+1];
        end
    endfunction

    function [W-1:0] row;
        input [7:0] x;
        input [2:0] digit;
        input integer k;
        reg [8:0] pick;
        reg [8:0] term;
        begin
            pick = ({9{digit[0]}} & {x[7], x}) | ({9{digit[1]}} & {x, 1'b0});
            term = pick ^ {9{digit[2]}};
            row = {{(W-9){1'b0}}, ~term[8], term[7:0]} << (2 * k);
        end
    endfunction

    // a x + b y over eight rows, the negate bit of row k riding in bit 2k of row k+1
    function [15:0] dot;
        input [7:0] a;
        input [7:0] x;
        input [7:0] b;
        input [7:0] y;
        input       negate;
        reg [2:0]   dig_a [0:3];
        reg [2:0]   dig_b [0:3];
        reg [W-1:0] r [0:8];
        reg [W-1:0] s [0:5];
        reg [W-1:0] t [0:3];
        reg [W-1:0] u [0:2];
        reg [W-1:0] sum;
        reg [W-1:0] carry;
        reg [W-1:0] total;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                dig_a[k] = booth(x, k);
                dig_b[k] = booth(y, k);
                dig_b[k][2] = dig_b[k][2] ^ negate;
                r[k] = row(a, dig_a[k], k);
                r[k+4] = row(b, dig_b[k], k);
                if (k > 0) begin
                    r[k] = r[k] | ({{(W-1){1'b0}}, dig_a[k-1][2]} << (2 * k - 2));
                    r[k+4] = r[k+4] | ({{(W-1){1'b0}}, dig_b[k-1][2]} << (2 * k - 2));
                end
            end
            r[8] = EXTEND | {9'd0, dig_a[3][2] & dig_b[3][2], dig_a[3][2] ^ dig_b[3][2], 6'd0};
            for (k = 0; k < 3; k = k + 1) begin
                s[2*k] = r[3*k] ^ r[3*k+1] ^ r[3*k+2];
                s[2*k+1] = ((r[3*k] & r[3*k+1]) | (r[3*k] & r[3*k+2]) | (r[3*k+1] & r[3*k+2])) << 1;
            end
            for (k = 0; k < 2; k = k + 1) begin
                t[2*k] = s[3*k] ^ s[3*k+1] ^ s[3*k+2];
                t[2*k+1] = ((s[3*k] & s[3*k+1]) | (s[3*k] & s[3*k+2]) | (s[3*k+1] & s[3*k+2])) << 1;
            end
            u[0] = t[0] ^ t[1] ^ t[2];
            u[1] = ((t[0] & t[1]) | (t[0] & t[2]) | (t[1] & t[2])) << 1;
            u[2] = t[3];
            sum = u[0] ^ u[1] ^ u[2];
            carry = ((u[0] & u[1]) | (u[0] & u[2]) | (u[1] & u[2])) << 1;
            total = sum + carry;
            dot = total[15:0];
        end
    endfunction

    // re = x_re l_re + x_im l_im and im = x_im l_re - x_re l_im, with the new sample x recoded
    function [31:0] lag_mult;
        input [15:0] x;
        input [15:0] l;
        begin
            lag_mult[15:0] = dot(l[7:0], x[7:0], l[15:8], x[15:8], 1'b0);
            lag_mult[31:16] = dot(l[7:0], x[15:8], l[15:8], x[7:0], 1'b1);
        end
    endfunction

    // the delay lines are primed from the other bank: block A's end feeds the first half of B,
    // the first half's end feeds the second half
    wire [31:0] word0 = prime ? smp1_rdata : smp0_rdata;
    wire [31:0] word1 = prime ? smp0_rdata : smp1_rdata;

    // seven words of history and the registered lag tap of each half
    reg [31:0] hist0 [0:6];
    reg [31:0] hist1 [0:6];
    reg [31:0] tap0;
    reg [31:0] tap1;

    // samples back from the newest: e[j] is x[2c+1-j] once word c arrives
    reg [15:0] back0 [0:15];
    reg [15:0] back1 [0:15];
    integer j;
    integer m;

    always @(*) begin
        back0[0] = word0[31:16];
        back0[1] = word0[15:0];
        back1[0] = word1[31:16];
        back1[1] = word1[15:0];
        for (j = 1; j < 8; j = j + 1) begin
            back0[2*j] = hist0[j-1][31:16];
            back0[2*j+1] = hist0[j-1][15:0];
            back1[2*j] = hist1[j-1][31:16];
            back1[2*j+1] = hist1[j-1][15:0];
        end
    end

    // tap for the next word: x[2c+2-L] low, x[2c+3-L] high (L = 1 takes the new word instead)
    wire [3:0] tap_even = lag[3:0] - 4'd1;
    wire [3:0] tap_odd = lag[3:0] - 4'd2;

    // with two lanes the sample words arrive in every cycle of pass 0 and the read registers hold still
    // outside it, so the delay lines shift in every cycle; one lane reads every other cycle
    wire step = (LANES == 2) || shift;

    always @(posedge clk) begin
        if (step) begin
            tap0 <= {back0[tap_odd], back0[tap_even]};
            tap1 <= {back1[tap_odd], back1[tap_even]};
            hist0[0] <= word0;
            hist1[0] <= word1;
            for (m = 1; m < 7; m = m + 1) begin
                hist0[m] <= hist0[m-1];
                hist1[m] <= hist1[m-1];
            end
        end
    end

    // products of the arriving word, which never comes through the priming swap
    reg lag_one;

    always @(posedge clk) begin
        lag_one <= (lag == 5'd1);
    end

    wire [15:0] lagged0_odd = lag_one ? smp0_rdata[15:0] : tap0[31:16];
    wire [15:0] lagged1_odd = lag_one ? smp1_rdata[15:0] : tap1[31:16];

    always @(posedge clk) begin
        if (step) begin
            lag_y[31:0] <= lag_mult(smp0_rdata[15:0], tap0[15:0]);
            lag_y[63:32] <= lag_mult(smp1_rdata[15:0], tap1[15:0]);
            lag_y[95:64] <= lag_mult(smp0_rdata[31:16], lagged0_odd);
            lag_y[127:96] <= lag_mult(smp1_rdata[31:16], lagged1_odd);
        end
    end

endmodule
