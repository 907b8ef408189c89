module coho_cmul (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire        conj,
    input  wire        unit,
    output reg  [17:0] p_re,
    output reg  [17:0] p_im
);

    // the product is formed modulo 2^33, which holds the exact sum of two 16x16 products
    localparam W = 33;

    // sign-extension constant of 16 booth rows, bits 32:16 only
    localparam [W-1:0] EXTEND = 33'h155560000;

    function [W-1:0] csa_sum;
        input [W-1:0] x;
        input [W-1:0] y;
        input [W-1:0] z;
        begin
            csa_sum = x ^ y ^ z;
        end
    endfunction

    function [W-1:0] csa_carry;
        input [W-1:0] x;
        input [W-1:0] y;
        input [W-1:0] z;
        begin
            csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
        end
    endfunction

    // booth digit k of a 16-bit coefficient: {neg, two, one}
    function [2:0] booth;
        input [15:0] v;
        input integer k;
        reg low;
        begin
            low = (k == 0) ? 1'b0 : v[2*k-1];
            booth[0] = v[2*k] ^ low;
            booth[1] = (v[2*k+1] ^ v[2*k]) & ~(v[2*k] ^ low);
            booth[2] = v[2*k+1];
        end
    endfunction

    // one partial product row: digit times x at weight 4^k, sign bit inverted
    function [W-1:0] row;
        input [15:0] x;
        input [2:0] digit;
        input integer k;
        reg [16:0] pick;
        reg [16:0] term;
        begin
            pick = ({17{digit[0]}} & {x[15], x}) | ({17{digit[1]}} & {x, 1'b0});
            term = pick ^ {17{digit[2]}};
            row = {{(W-17){1'b0}}, ~term[16], term[15:0]} << (2 * k);
        end
    endfunction

    wire [15:0] a_re = a[15:0];
    wire [15:0] a_im = a[31:16];
    wire [15:0] b_re = b[15:0];
    wire [15:0] b_im = b[31:16];

    // coefficient recoding
    reg [2:0] dig_re [0:7];
    reg [2:0] dig_im_pos [0:7];
    reg [2:0] dig_im_neg [0:7];
    reg [2:0] code;
    integer k;

    // a unit coefficient is forced as digit +2 at 4^7, exactly 2^15
    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            code = booth(b_im, k);
            if (unit) begin
                dig_re[k] = (k == 7) ? 3'b010 : 3'b000;
                dig_im_pos[k] = 3'b000;
                dig_im_neg[k] = 3'b000;
            end else begin
                dig_re[k] = booth(b_re, k);
                dig_im_pos[k] = {code[2] ^ conj, code[1:0]};
                dig_im_neg[k] = {code[2] ^ ~conj, code[1:0]};
            end
        end
    end

    // partial products
    // re = a_re b_re - a_im b_im and im = a_re b_im + a_im b_re, with b_im negated by conj.
    // The negate bit of row k rides in the empty bit 2k of row k+1, and the two of row 7 join the constant.
    reg [W-1:0] re_row [0:16];
    reg [W-1:0] im_row [0:16];

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            re_row[k] = row(a_re, dig_re[k], k);
            re_row[k+8] = row(a_im, dig_im_neg[k], k);
            im_row[k] = row(a_re, dig_im_pos[k], k);
            im_row[k+8] = row(a_im, dig_re[k], k);
            if (k > 0) begin
                re_row[k] = re_row[k] | ({{(W-1){1'b0}}, dig_re[k-1][2]} << (2 * k - 2));
                re_row[k+8] = re_row[k+8] | ({{(W-1){1'b0}}, dig_im_neg[k-1][2]} << (2 * k - 2));
                im_row[k] = im_row[k] | ({{(W-1){1'b0}}, dig_im_pos[k-1][2]} << (2 * k - 2));
                im_row[k+8] = im_row[k+8] | ({{(W-1){1'b0}}, dig_re[k-1][2]} << (2 * k - 2));
            end
        end
        // rounding 2^14 plus the two last negate bits, as a two-bit field at bit 14
        re_row[16] = EXTEND | {17'd0, dig_re[7][2] | dig_im_neg[7][2], ~(dig_re[7][2] ^ dig_im_neg[7][2]), 14'd0};
        im_row[16] = EXTEND | {17'd0, dig_im_pos[7][2] | dig_re[7][2], ~(dig_im_pos[7][2] ^ dig_re[7][2]), 14'd0};
    end

    // first compression, 17 rows to 3
    wire [W-1:0] re_l1 [0:11];
    wire [W-1:0] im_l1 [0:11];
    wire [W-1:0] re_l2 [0:7];
    wire [W-1:0] im_l2 [0:7];
    wire [W-1:0] re_l3 [0:5];
    wire [W-1:0] im_l3 [0:5];
    wire [W-1:0] re_l4 [0:3];
    wire [W-1:0] im_l4 [0:3];
    wire [W-1:0] re_l5 [0:2];
    wire [W-1:0] im_l5 [0:2];

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : g_level1
            assign re_l1[2*g] = csa_sum(re_row[3*g], re_row[3*g+1], re_row[3*g+2]);
            assign re_l1[2*g+1] = csa_carry(re_row[3*g], re_row[3*g+1], re_row[3*g+2]);
            assign im_l1[2*g] = csa_sum(im_row[3*g], im_row[3*g+1], im_row[3*g+2]);
            assign im_l1[2*g+1] = csa_carry(im_row[3*g], im_row[3*g+1], im_row[3*g+2]);
        end
        for (g = 0; g < 4; g = g + 1) begin : g_level2
            assign re_l2[2*g] = csa_sum(re_l1[3*g], re_l1[3*g+1], re_l1[3*g+2]);
            assign re_l2[2*g+1] = csa_carry(re_l1[3*g], re_l1[3*g+1], re_l1[3*g+2]);
            assign im_l2[2*g] = csa_sum(im_l1[3*g], im_l1[3*g+1], im_l1[3*g+2]);
            assign im_l2[2*g+1] = csa_carry(im_l1[3*g], im_l1[3*g+1], im_l1[3*g+2]);
        end
        for (g = 0; g < 2; g = g + 1) begin : g_level3
            assign re_l3[2*g] = csa_sum(re_l2[3*g], re_l2[3*g+1], re_l2[3*g+2]);
            assign re_l3[2*g+1] = csa_carry(re_l2[3*g], re_l2[3*g+1], re_l2[3*g+2]);
            assign im_l3[2*g] = csa_sum(im_l2[3*g], im_l2[3*g+1], im_l2[3*g+2]);
            assign im_l3[2*g+1] = csa_carry(im_l2[3*g], im_l2[3*g+1], im_l2[3*g+2]);
        end
        for (g = 0; g < 2; g = g + 1) begin : g_level4
            assign re_l4[2*g] = csa_sum(re_l3[3*g], re_l3[3*g+1], re_l3[3*g+2]);
            assign re_l4[2*g+1] = csa_carry(re_l3[3*g], re_l3[3*g+1], re_l3[3*g+2]);
            assign im_l4[2*g] = csa_sum(im_l3[3*g], im_l3[3*g+1], im_l3[3*g+2]);
            assign im_l4[2*g+1] = csa_carry(im_l3[3*g], im_l3[3*g+1], im_l3[3*g+2]);
        end
    endgenerate

    assign re_l1[10] = re_row[15];
    assign re_l1[11] = re_row[16];
    assign im_l1[10] = im_row[15];
    assign im_l1[11] = im_row[16];

    assign re_l3[4] = re_l2[6];
    assign re_l3[5] = re_l2[7];
    assign im_l3[4] = im_l2[6];
    assign im_l3[5] = im_l2[7];

    assign re_l5[0] = csa_sum(re_l4[0], re_l4[1], re_l4[2]);
    assign re_l5[1] = csa_carry(re_l4[0], re_l4[1], re_l4[2]);
    assign re_l5[2] = re_l4[3];
    assign im_l5[0] = csa_sum(im_l4[0], im_l4[1], im_l4[2]);
    assign im_l5[1] = csa_carry(im_l4[0], im_l4[1], im_l4[2]);
    assign im_l5[2] = im_l4[3];

    reg [W-1:0] re_s1 [0:2];
    reg [W-1:0] im_s1 [0:2];

    always @(posedge clk) begin
        re_s1[0] <= re_l5[0];
        re_s1[1] <= re_l5[1];
        re_s1[2] <= re_l5[2];
        im_s1[0] <= im_l5[0];
        im_s1[1] <= im_l5[1];
        im_s1[2] <= im_l5[2];
    end

    // second compression and the carry out of the rounded-off bits
    wire [W-1:0] re_sum = csa_sum(re_s1[0], re_s1[1], re_s1[2]);
    wire [W-1:0] re_carry = csa_carry(re_s1[0], re_s1[1], re_s1[2]);
    wire [W-1:0] im_sum = csa_sum(im_s1[0], im_s1[1], im_s1[2]);
    wire [W-1:0] im_carry = csa_carry(im_s1[0], im_s1[1], im_s1[2]);
    wire [15:0] re_low = {1'b0, re_sum[14:0]} + {1'b0, re_carry[14:0]};
    wire [15:0] im_low = {1'b0, im_sum[14:0]} + {1'b0, im_carry[14:0]};

    reg [17:0] re_sum_s2;
    reg [17:0] re_carry_s2;
    reg        re_cin_s2;
    reg [17:0] im_sum_s2;
    reg [17:0] im_carry_s2;
    reg        im_cin_s2;

    always @(posedge clk) begin
        re_sum_s2 <= re_sum[32:15];
        re_carry_s2 <= re_carry[32:15];
        re_cin_s2 <= re_low[15];
        im_sum_s2 <= im_sum[32:15];
        im_carry_s2 <= im_carry[32:15];
        im_cin_s2 <= im_low[15];
    end

    // final carry-propagate add
    always @(posedge clk) begin
        p_re <= re_sum_s2 + re_carry_s2 + {17'd0, re_cin_s2};
        p_im <= im_sum_s2 + im_carry_s2 + {17'd0, im_cin_s2};
    end

endmodule
