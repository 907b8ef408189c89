module coho_magnitude (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        xf_fit,
    input  wire        xf_first,
    input  wire [7:0]  xf_rate,
    input  wire        mag_valid,
    input  wire        mag_first,
    input  wire        mag_last,
    input  wire [8:0]  mag_index,
    input  wire [31:0] mag_i,
    input  wire [31:0] mag_j,
    output reg         srf_men,
    output reg         srf_wen,
    output reg         srf_ren,
    output reg  [8:0]  srf_addr,
    output reg  [63:0] srf_wdata,
    output reg  [63:0] srf_bm,
    input  wire [63:0] srf_rdata,
    output reg         mag_done,
    output reg  [9:0]  dop_bin,
    output reg  [30:0] dop_energy
);

    localparam W = 32;

    // sign-extension constant of 16 booth rows, bits 31:16 only
    localparam [W-1:0] EXTEND = 32'h55560000;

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

    // surface energy, min(E >>> 4, 2^24 - 1)
    function [23:0] surface_energy;
        input [30:0] e;
        begin
            if (e[30:28] != 3'd0) begin
                surface_energy = 24'hffffff;
            end else begin
                surface_energy = e[27:4];
            end
        end
    endfunction

    // input pair, squared X[i] first and X[j] in the next cycle
    reg [31:0] pair_i;
    reg [31:0] pair_j;
    reg [8:0]  index_a;
    reg        first_a;
    reg        last_a;
    reg        valid_a;
    reg        valid_b;

    always @(posedge clk) begin
        if (mag_valid) begin
            pair_i <= mag_i;
            pair_j <= mag_j;
            index_a <= mag_index;
            first_a <= mag_first;
            last_a <= mag_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
        end else begin
            valid_a <= mag_valid;
            valid_b <= valid_a;
        end
    end

    // energy stage 1: booth rows of re^2 and im^2, compressed to two
    wire [31:0] operand = valid_b ? pair_j : pair_i;
    wire [15:0] x_re = operand[15:0];
    wire [15:0] x_im = operand[31:16];

    reg [W-1:0] sq_row [0:16];
    reg [2:0]   dig_re;
    reg [2:0]   dig_im;
    reg [2:0]   last_re;
    reg [2:0]   last_im;
    integer k;

    // the negate bit of row k rides in bit 2k of row k+1, and the last two join the constant
    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            dig_re = booth(x_re, k);
            dig_im = booth(x_im, k);
            sq_row[k] = row(x_re, dig_re, k);
            sq_row[k+8] = row(x_im, dig_im, k);
            if (k > 0) begin
                sq_row[k] = sq_row[k] | ({{(W-1){1'b0}}, last_re[2]} << (2 * k - 2));
                sq_row[k+8] = sq_row[k+8] | ({{(W-1){1'b0}}, last_im[2]} << (2 * k - 2));
            end
            last_re = dig_re;
            last_im = dig_im;
        end
        sq_row[16] = EXTEND | {16'd0, last_re[2] & last_im[2], last_re[2] ^ last_im[2], 14'd0};
    end

    wire [W-1:0] l1 [0:11];
    wire [W-1:0] l2 [0:7];
    wire [W-1:0] l3 [0:5];
    wire [W-1:0] l4 [0:3];
    wire [W-1:0] l5 [0:2];

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : g_level1
            assign l1[2*g] = csa_sum(sq_row[3*g], sq_row[3*g+1], sq_row[3*g+2]);
            assign l1[2*g+1] = csa_carry(sq_row[3*g], sq_row[3*g+1], sq_row[3*g+2]);
        end
        for (g = 0; g < 4; g = g + 1) begin : g_level2
            assign l2[2*g] = csa_sum(l1[3*g], l1[3*g+1], l1[3*g+2]);
            assign l2[2*g+1] = csa_carry(l1[3*g], l1[3*g+1], l1[3*g+2]);
        end
        for (g = 0; g < 2; g = g + 1) begin : g_level3
            assign l3[2*g] = csa_sum(l2[3*g], l2[3*g+1], l2[3*g+2]);
            assign l3[2*g+1] = csa_carry(l2[3*g], l2[3*g+1], l2[3*g+2]);
            assign l4[2*g] = csa_sum(l3[3*g], l3[3*g+1], l3[3*g+2]);
            assign l4[2*g+1] = csa_carry(l3[3*g], l3[3*g+1], l3[3*g+2]);
        end
    endgenerate

    assign l1[10] = sq_row[15];
    assign l1[11] = sq_row[16];
    assign l3[4] = l2[6];
    assign l3[5] = l2[7];
    assign l5[0] = csa_sum(l4[0], l4[1], l4[2]);
    assign l5[1] = csa_carry(l4[0], l4[1], l4[2]);
    assign l5[2] = l4[3];

    reg [W-1:0] sq_sum;
    reg [W-1:0] sq_carry;
    reg         sq_valid;
    reg         sq_high;

    always @(posedge clk) begin
        sq_sum <= csa_sum(l5[0], l5[1], l5[2]);
        sq_carry <= csa_carry(l5[0], l5[1], l5[2]);
        sq_high <= valid_b;
    end

    // energy stage 2: carry-propagate add
    wire [W-1:0] energy_sum = sq_sum + sq_carry;

    reg [30:0] energy;
    reg        energy_valid;
    reg        energy_high;

    always @(posedge clk) begin
        energy <= energy_sum[30:0];
        energy_high <= sq_high;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sq_valid <= 1'b0;
            energy_valid <= 1'b0;
        end else begin
            sq_valid <= valid_a | valid_b;
            energy_valid <= sq_valid;
        end
    end

    // index and flags of the pair now leaving the energy stages
    reg [8:0] index_b;
    reg       first_b;
    reg       last_b;

    always @(posedge clk) begin
        if (valid_b) begin
            index_b <= index_a;
            first_b <= first_a;
            last_b <= last_a;
        end
    end

    // surface read-modify-write: read two cycles after the pair arrives, write four cycles later
    reg  [23:0] energy_low;
    wire [23:0] energy_now = surface_energy(energy);
    wire        take_low = xf_first || (energy_low > srf_rdata[23:0]);
    wire        take_high = xf_first || (energy_now > srf_rdata[55:32]);
    wire [31:0] word_low = take_low ? {xf_rate, energy_low} : srf_rdata[31:0];
    wire [31:0] word_high = take_high ? {xf_rate, energy_now} : srf_rdata[63:32];
    wire        read_now = valid_a && !xf_fit && !xf_first;
    wire        write_now = energy_valid && energy_high && !xf_fit;

    always @(posedge clk) begin
        if (energy_valid && !energy_high) begin
            energy_low <= energy_now;
        end
    end

    // surface request, cleared at an edge because it drives the SRAM pins
    always @(posedge clk) begin
        if (clear) begin
            srf_men <= 1'b0;
            srf_wen <= 1'b0;
            srf_ren <= 1'b0;
            srf_addr <= 9'd0;
            srf_wdata <= 64'd0;
            srf_bm <= 64'd0;
        end else if (read_now) begin
            srf_men <= 1'b1;
            srf_wen <= 1'b0;
            srf_ren <= 1'b1;
            srf_addr <= index_a;
            srf_wdata <= 64'd0;
            srf_bm <= 64'd0;
        end else if (write_now) begin
            srf_men <= 1'b1;
            srf_wen <= 1'b1;
            srf_ren <= 1'b0;
            srf_addr <= index_b;
            srf_wdata <= {word_high, word_low};
            srf_bm <= {64{1'b1}};
        end else begin
            srf_men <= 1'b0;
            srf_wen <= 1'b0;
            srf_ren <= 1'b0;
            srf_addr <= 9'd0;
            srf_wdata <= 64'd0;
            srf_bm <= 64'd0;
        end
    end

    // doppler maximum, first bin wins a tie
    wire take_max = (first_b && !energy_high) || (energy > dop_energy);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dop_bin <= 10'd0;
            dop_energy <= 31'd0;
        end else if (energy_valid && xf_fit && take_max) begin
            dop_bin <= {energy_high, index_b};
            dop_energy <= energy;
        end
    end

    // done one cycle after the last write
    reg done_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_next <= 1'b0;
            mag_done <= 1'b0;
        end else begin
            done_next <= energy_valid && energy_high && last_b;
            mag_done <= done_next;
        end
    end

endmodule
