module coho_wipe (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         fit_start,
    input  wire         fit_second,
    input  wire [11:0]  fit_offset,
    input  wire [23:0]  fit_rate,
    input  wire [9:0]   dop_bin,
    output wire         smp0_men,
    output wire         smp0_wen,
    output wire         smp0_ren,
    output wire [8:0]   smp0_addr,
    output wire [31:0]  smp0_wdata,
    output wire [31:0]  smp0_bm,
    input  wire [31:0]  smp0_rdata,
    output wire         smp1_men,
    output wire         smp1_wen,
    output wire         smp1_ren,
    output wire [8:0]   smp1_addr,
    output wire [31:0]  smp1_wdata,
    output wire [31:0]  smp1_bm,
    input  wire [31:0]  smp1_rdata,
    output wire         chp_men,
    output wire         chp_wen,
    output wire         chp_ren,
    output wire [5:0]   chp_addr,
    output wire [63:0]  chp_wdata,
    output wire [63:0]  chp_bm,
    input  wire [63:0]  chp_rdata,
    output wire         twd_men,
    output wire         twd_wen,
    output wire         twd_ren,
    output wire [7:0]   twd_addr,
    output wire [63:0]  twd_wdata,
    output wire [63:0]  twd_bm,
    input  wire [63:0]  twd_rdata,
    output wire [3:0]   wrk_b_men,
    output wire [31:0]  wrk_b_addr,
    output wire [127:0] wrk_b_wdata,
    output wire         wipe_done,
    output wire         seg_valid,
    output wire [22:0]  seg_re,
    output wire [22:0]  seg_im
);

    localparam IDLE = 2'd0;
    localparam PRELOAD = 2'd1;
    localparam RUN = 2'd2;

    reg  [1:0]  state_q;
    reg  [2:0]  step_q;
    reg  [9:0]  pair_q;
    reg         issue_d_q;
    reg  [15:0] phi_low_q;
    reg  [15:0] phi_high_q;
    reg         phi_carry_q;
    reg  [15:0] omega_low_q;
    reg  [15:0] omega_high_q;
    reg         omega_carry_q;

    // chip fetch
    reg  [8:0]  fetch_byte_q;
    reg         chp_men_q;
    reg  [5:0]  chp_addr_q;
    reg  [2:0]  fetch_sel_q;
    reg         fetch_d1_q;
    reg  [2:0]  fetch_sel_d1_q;
    reg         fetch_d2_q;
    reg  [2:0]  fetch_sel_d2_q;
    reg  [7:0]  chip_cur_q;
    reg  [7:0]  chip_next_q;

    // read requests
    reg  [1:0]  smp_men_q;
    reg  [8:0]  smp_addr_q;
    reg         twd_men_q;
    reg  [7:0]  twd_addr_q;

    // pair pipeline
    reg  [2:0]  meta0_q;
    reg  [4:0]  meta1_q;
    reg  [4:0]  meta2_q;
    reg         meta3_q;
    reg  [8:0]  valid_q;
    reg  signed [9:0]  z_re_q;
    reg  signed [9:0]  z_im_q;
    reg  [4:0]  re_one_q;
    reg  [4:0]  re_two_q;
    reg  [4:0]  re_negative_q;
    reg  [4:0]  im_one_q;
    reg  [4:0]  im_two_q;
    reg  [4:0]  im_negative_q;
    reg  signed [15:0] t_re_q;
    reg  signed [15:0] t_im_q;
    reg  [24:0] re_sum_q;
    reg  [24:0] re_carry_q;
    reg  [24:0] im_sum_q;
    reg  [24:0] im_carry_q;
    reg  [4:0]  re_low_q;
    reg  [4:0]  im_low_q;
    reg  [11:0] re_high_sum_q;
    reg  [11:0] re_high_carry_q;
    reg  [11:0] im_high_sum_q;
    reg  [11:0] im_high_carry_q;
    reg  [15:0] pt_re_q;
    reg  [15:0] pt_im_q;
    reg  [9:0]  point_q;

    // outputs of the point stage
    reg  [3:0]  wrk_men_q;
    reg  [7:0]  wrk_addr_q;
    reg  [31:0] bank_word_q;
    reg         done_q;
    reg         seg_first_q;
    reg         seg_first_d_q;
    reg         seg_last_q;
    reg  [11:0] acc_re_low_q;
    reg  [11:0] acc_im_low_q;
    reg         acc_re_carry_q;
    reg         acc_im_carry_q;
    reg  [3:0]  pt_re_top_q;
    reg  [3:0]  pt_im_top_q;
    reg  [10:0] acc_re_high_q;
    reg  [10:0] acc_im_high_q;
    reg  [11:0] acc_re_held_q;
    reg  [11:0] acc_im_held_q;
    reg         seg_valid_q;

    wire        issue;
    wire        fetch;
    wire [31:0] omega0;
    wire [31:0] alpha;
    wire [3:0]  chip_offset;
    wire [15:0] chip_window;
    wire [1:0]  chip_pair;
    wire [7:0]  chip_byte;
    wire [31:0] word;
    wire [31:0] twiddle;
    wire        sign0;
    wire        sign1;
    wire signed [9:0]  i0;
    wire signed [9:0]  q0;
    wire signed [9:0]  i1;
    wire signed [9:0]  q1;
    wire signed [9:0]  term_i0;
    wire signed [9:0]  term_q0;
    wire signed [9:0]  term_i1;
    wire signed [9:0]  term_q1;
    wire [16:0] t_re_ext;
    wire [16:0] t_im_ext;
    wire [16:0] phi_low_next;
    wire [16:0] phi_high_next;
    wire [16:0] omega_low_next;
    wire [16:0] omega_high_next;
    wire [10:0] z_re_digits;
    wire [10:0] z_im_digits;
    wire [4:0]  re_one;
    wire [4:0]  re_two;
    wire [4:0]  im_one;
    wire [4:0]  im_two;
    wire [4:0]  re_negative;
    wire [4:0]  im_negative;
    wire [13*25-1:0] re_rows;
    wire [13*25-1:0] im_rows;
    wire [24:0] re_sum;
    wire [24:0] re_carry;
    wire [24:0] im_sum;
    wire [24:0] im_carry;
    wire [13:0] low_re;
    wire [13:0] low_im;
    wire [12:0] high_re;
    wire [12:0] high_im;
    wire        bank0;
    wire        bank1;
    wire [1:0]  bank;
    wire        write;
    wire [12:0] acc_re_low_next;
    wire [12:0] acc_im_low_next;
    wire [11:0] acc_re_high_next;
    wire [11:0] acc_im_high_next;

    assign omega0 = fit_second ? {dop_bin, 22'd0} : 32'd0;
    assign alpha = {fit_rate, 8'd0};

    // sequence
    // Two chip fetches precede pair 0, so the first group finds both of its bytes loaded.
    assign issue = (state_q == RUN);
    assign fetch = ((state_q == PRELOAD) & (step_q < 3'd2)) | (issue & (pair_q[1:0] == 2'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            step_q <= 3'd0;
            pair_q <= 10'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (fit_start) begin
                        state_q <= PRELOAD;
                        step_q <= 3'd0;
                        pair_q <= 10'd0;
                    end
                end
                PRELOAD: begin
                    step_q <= step_q + 3'd1;
                    if (step_q == 3'd4) begin
                        state_q <= RUN;
                    end
                end
                default: begin
                    pair_q <= pair_q + 10'd1;
                    if (pair_q == 10'd1023) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // phase accumulator
    // The upper halves of phi and omega step one cycle after the lower halves and take the lower carries from
    // registers. The twiddle read of a pair is issued from phi[31:16] one cycle after the pair's sample read.
    assign phi_low_next = {1'b0, phi_low_q} + {1'b0, omega_low_q};
    assign omega_low_next = {1'b0, omega_low_q} + {1'b0, alpha[15:0]};
    assign phi_high_next = {phi_high_q, 1'b1} + {omega_high_q, phi_carry_q};
    assign omega_high_next = {omega_high_q, 1'b1} + {alpha[31:16], omega_carry_q};

    always @(posedge clk) begin
        if (fit_start) begin
            phi_low_q <= 16'd0;
            phi_carry_q <= 1'b0;
            omega_low_q <= omega0[15:0];
            omega_carry_q <= 1'b0;
        end else if (issue) begin
            phi_low_q <= phi_low_next[15:0];
            phi_carry_q <= phi_low_next[16];
            omega_low_q <= omega_low_next[15:0];
            omega_carry_q <= omega_low_next[16];
        end
    end

    always @(posedge clk) begin
        if (fit_start) begin
            phi_high_q <= 16'd0;
            omega_high_q <= omega0[31:16];
        end else if (issue_d_q) begin
            phi_high_q <= phi_high_next[16:1];
            omega_high_q <= omega_high_next[16:1];
        end
    end

    // chip fetch, one byte of the table word a cycle at most
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_byte_q <= 9'd0;
            fetch_sel_q <= 3'd0;
            fetch_d1_q <= 1'b0;
            fetch_sel_d1_q <= 3'd0;
            fetch_d2_q <= 1'b0;
            fetch_sel_d2_q <= 3'd0;
        end else begin
            if (fit_start) begin
                fetch_byte_q <= fit_offset[11:3];
            end else if (fetch) begin
                fetch_byte_q <= fetch_byte_q + 9'd1;
            end
            fetch_sel_q <= fetch_byte_q[2:0];
            fetch_d1_q <= chp_men_q;
            fetch_sel_d1_q <= fetch_sel_q;
            fetch_d2_q <= fetch_d1_q;
            fetch_sel_d2_q <= fetch_sel_d1_q;
        end
    end

    // chip request, cleared at an edge because it drives the SRAM pins
    always @(posedge clk) begin
        if (clear) begin
            chp_men_q <= 1'b0;
            chp_addr_q <= 6'd0;
        end else begin
            chp_men_q <= fetch;
            chp_addr_q <= fetch ? fetch_byte_q[8:3] : 6'd0;
        end
    end

    assign chip_byte = chp_rdata[{fetch_sel_d2_q, 3'd0} +: 8];

    always @(posedge clk) begin
        if (fetch_d2_q) begin
            chip_cur_q <= chip_next_q;
            chip_next_q <= chip_byte;
        end
    end

    // chips of the pair being issued
    assign chip_window = {chip_next_q, chip_cur_q};
    assign chip_offset = {1'b0, fit_offset[2:0]} + {1'b0, pair_q[1:0], 1'b0};
    assign chip_pair = chip_window[chip_offset +: 2];

    // read requests
    // pair p is samples 2p and 2p+1, in bank p[8] at word {p[9], p[7:0]}; twiddle word phi[30:23]
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_d_q <= 1'b0;
            valid_q <= 9'd0;
        end else begin
            issue_d_q <= issue;
            valid_q <= {valid_q[7:0], issue};
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            smp_men_q <= 2'b00;
            smp_addr_q <= 9'd0;
            twd_men_q <= 1'b0;
            twd_addr_q <= 8'd0;
        end else begin
            smp_men_q <= issue ? {pair_q[8], ~pair_q[8]} : 2'b00;
            smp_addr_q <= issue ? {pair_q[9], pair_q[7:0]} : 9'd0;
            twd_men_q <= issue_d_q;
            twd_addr_q <= issue_d_q ? phi_high_q[14:7] : 8'd0;
        end
    end

    // meta: {bank, q[9], q[0], chips}
    always @(posedge clk) begin
        meta0_q <= {pair_q[8], chip_pair};
        meta1_q <= {meta0_q[2], phi_high_q[15], phi_high_q[6], meta0_q[1:0]};
        meta2_q <= meta1_q;
        meta3_q <= meta2_q[2];
    end

    // code wipe
    // A half turn is taken out by negating z instead of the twiddle, which is exact because the product is
    // formed before rounding.
    assign word = meta2_q[4] ? smp1_rdata : smp0_rdata;
    assign sign0 = meta2_q[0] ^ meta2_q[3];
    assign sign1 = meta2_q[1] ^ meta2_q[3];
    assign i0 = {{2{word[7]}}, word[7:0]};
    assign q0 = {{2{word[15]}}, word[15:8]};
    assign i1 = {{2{word[23]}}, word[23:16]};
    assign q1 = {{2{word[31]}}, word[31:24]};
    assign term_i0 = sign0 ? -i0 : i0;
    assign term_q0 = sign0 ? -q0 : q0;
    assign term_i1 = sign1 ? -i1 : i1;
    assign term_q1 = sign1 ? -q1 : q1;

    always @(posedge clk) begin
        z_re_q <= term_i0 + term_i1;
        z_im_q <= term_q0 + term_q1;
    end

    // booth digits of z
    // The digits are registered with the twiddle, which arrives one cycle after the samples, so the rows stage
    // starts from flops instead of from the z adders.
    assign z_re_digits = {z_re_q, 1'b0};
    assign z_im_digits = {z_im_q, 1'b0};
    assign twiddle = meta3_q ? twd_rdata[63:32] : twd_rdata[31:0];

    genvar digit;
    generate
        for (digit = 0; digit < 5; digit = digit + 1) begin : g_digit
            wire        re_b2;
            wire        re_b1;
            wire        re_b0;
            wire        im_b2;
            wire        im_b1;
            wire        im_b0;
            assign re_b2 = z_re_digits[2*digit + 2];
            assign re_b1 = z_re_digits[2*digit + 1];
            assign re_b0 = z_re_digits[2*digit];
            assign im_b2 = z_im_digits[2*digit + 2];
            assign im_b1 = z_im_digits[2*digit + 1];
            assign im_b0 = z_im_digits[2*digit];
            assign re_one[digit] = re_b1 ^ re_b0;
            assign re_two[digit] = (re_b2 & ~re_b1 & ~re_b0) | (~re_b2 & re_b1 & re_b0);
            assign im_one[digit] = im_b1 ^ im_b0;
            assign im_two[digit] = (im_b2 & ~im_b1 & ~im_b0) | (~im_b2 & im_b1 & im_b0);
            assign re_negative[digit] = re_b2;
            assign im_negative[digit] = im_b2;
        end
    endgenerate

    always @(posedge clk) begin
        re_one_q <= re_one;
        re_two_q <= re_two;
        re_negative_q <= re_negative;
        im_one_q <= im_one;
        im_two_q <= im_two;
        im_negative_q <= im_negative;
        t_re_q <= twiddle[15:0];
        t_im_q <= twiddle[31:16];
    end

    // rotation rows
    // The complex product is summed as radix-4 Booth rows of the twiddle in carry-save form, and the stage ends
    // before the carry-propagate add. A negative row enters as its complement, with its +1 in a correction row.
    // Rows are 25 bits wide because only bits 24:9 of the sum are kept. Each row is a 17-bit signed value whose
    // sign bit enters inverted and unextended, and the constant row takes 2^16 off every row at its weight.
    assign t_re_ext = {t_re_q[15], t_re_q};
    assign t_im_ext = {t_im_q[15], t_im_q};

    generate
        for (digit = 0; digit < 5; digit = digit + 1) begin : g_row
            wire [16:0] rr;
            wire [16:0] ii;
            wire [16:0] ri;
            wire [16:0] ir;
            wire [16:0] rr_row;
            wire [16:0] ii_row;
            wire [16:0] ri_row;
            wire [16:0] ir_row;

            // One and two never hold together, so the selection is a plain and-or.
            assign rr = ({17{re_one_q[digit]}} & t_re_ext) | ({17{re_two_q[digit]}} & {t_re_q, 1'b0});
            assign ii = ({17{im_one_q[digit]}} & t_im_ext) | ({17{im_two_q[digit]}} & {t_im_q, 1'b0});
            assign ri = ({17{re_one_q[digit]}} & t_im_ext) | ({17{re_two_q[digit]}} & {t_im_q, 1'b0});
            assign ir = ({17{im_one_q[digit]}} & t_re_ext) | ({17{im_two_q[digit]}} & {t_re_q, 1'b0});

            // -z_im t_im takes the digits of z_im with the opposite sign
            assign rr_row = rr ^ {17{re_negative_q[digit]}};
            assign ii_row = ii ^ {17{~im_negative_q[digit]}};
            assign ri_row = ri ^ {17{re_negative_q[digit]}};
            assign ir_row = ir ^ {17{im_negative_q[digit]}};
            assign re_rows[digit*25 +: 25] = {8'd0, ~rr_row[16], rr_row[15:0]} << (2*digit);
            assign re_rows[(digit+5)*25 +: 25] = {8'd0, ~ii_row[16], ii_row[15:0]} << (2*digit);
            assign im_rows[digit*25 +: 25] = {8'd0, ~ri_row[16], ri_row[15:0]} << (2*digit);
            assign im_rows[(digit+5)*25 +: 25] = {8'd0, ~ir_row[16], ir_row[15:0]} << (2*digit);
        end
    endgenerate

    // corrections, rounding and sign constant
    // 25'h1560100 is 256 - 2 (2^16 + 2^18 + 2^20 + 2^22 + 2^24) modulo 2^25.
    assign re_rows[10*25 +: 25] = {16'd0, re_negative_q[4], 1'b0, re_negative_q[3], 1'b0, re_negative_q[2], 1'b0,
                                   re_negative_q[1], 1'b0, re_negative_q[0]};
    assign re_rows[11*25 +: 25] = {16'd0, ~im_negative_q[4], 1'b0, ~im_negative_q[3], 1'b0, ~im_negative_q[2], 1'b0,
                                   ~im_negative_q[1], 1'b0, ~im_negative_q[0]};
    assign re_rows[12*25 +: 25] = 25'h1560100;
    assign im_rows[10*25 +: 25] = {16'd0, re_negative_q[4], 1'b0, re_negative_q[3], 1'b0, re_negative_q[2], 1'b0,
                                   re_negative_q[1], 1'b0, re_negative_q[0]};
    assign im_rows[11*25 +: 25] = {16'd0, im_negative_q[4], 1'b0, im_negative_q[3], 1'b0, im_negative_q[2], 1'b0,
                                   im_negative_q[1], 1'b0, im_negative_q[0]};
    assign im_rows[12*25 +: 25] = 25'h1560100;

    coho_carry_save #(
        .ROWS(13),
        .WIDTH(25)
    ) u_re_rows (
        .rows(re_rows),
        .sum(re_sum),
        .carry(re_carry)
    );

    coho_carry_save #(
        .ROWS(13),
        .WIDTH(25)
    ) u_im_rows (
        .rows(im_rows),
        .sum(im_sum),
        .carry(im_carry)
    );

    always @(posedge clk) begin
        re_sum_q <= re_sum;
        re_carry_q <= re_carry;
        im_sum_q <= im_sum;
        im_carry_q <= im_carry;
    end

    // R9 rounding
    // The carry-propagate add is split at bit 13 over two cycles. Bits 12:9 and the carry are kept from the lower
    // half, and the upper half takes the carry as its carry-in.
    assign low_re = {1'b0, re_sum_q[12:0]} + {1'b0, re_carry_q[12:0]};
    assign low_im = {1'b0, im_sum_q[12:0]} + {1'b0, im_carry_q[12:0]};

    always @(posedge clk) begin
        re_low_q <= low_re[13:9];
        im_low_q <= low_im[13:9];
        re_high_sum_q <= re_sum_q[24:13];
        re_high_carry_q <= re_carry_q[24:13];
        im_high_sum_q <= im_sum_q[24:13];
        im_high_carry_q <= im_carry_q[24:13];
    end

    assign high_re = {re_high_sum_q, 1'b1} + {re_high_carry_q, re_low_q[4]};
    assign high_im = {im_high_sum_q, 1'b1} + {im_high_carry_q, im_low_q[4]};

    always @(posedge clk) begin
        pt_re_q <= {high_re[12:1], re_low_q[3:0]};
        pt_im_q <= {high_im[12:1], im_low_q[3:0]};
    end

    // work-bank mapping of point x
    assign bank0 = point_q[0] ^ point_q[1] ^ point_q[3] ^ point_q[5] ^ point_q[7] ^ point_q[9];
    assign bank1 = point_q[0] ^ point_q[2] ^ point_q[4] ^ point_q[6] ^ point_q[8];
    assign bank = {bank1, bank0};

    // work-bank writes and segment flags
    assign write = valid_q[7] & ~fit_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_q <= 10'd0;
            done_q <= 1'b0;
            seg_first_q <= 1'b1;
            seg_first_d_q <= 1'b0;
            seg_last_q <= 1'b0;
        end else begin
            if (fit_start) begin
                point_q <= 10'd0;
                seg_first_q <= 1'b1;
            end else if (valid_q[7]) begin
                point_q <= point_q + 10'd1;
                seg_first_q <= (point_q[6:0] == 7'd127);
            end
            done_q <= write & (point_q == 10'd1023);
            seg_first_d_q <= seg_first_q;
            seg_last_q <= valid_q[7] & fit_second & (point_q[6:0] == 7'd127);
        end
    end

    // work-bank write request, cleared at an edge because it drives the SRAM pins
    always @(posedge clk) begin
        if (clear) begin
            wrk_men_q <= 4'd0;
            wrk_addr_q <= 8'd0;
            bank_word_q <= 32'd0;
        end else begin
            wrk_men_q <= write ? (4'd1 << bank) : 4'd0;
            wrk_addr_q <= write ? point_q[9:2] : 8'd0;
            bank_word_q <= write ? {pt_im_q, pt_re_q} : 32'd0;
        end
    end

    // segment sums
    // The sums are split into 12 and 11 bits. The upper part adds the top of the point and the lower carry one
    // cycle after the lower part, and the held lower part lines up with it for the output. The first point of a
    // segment is selected after the adders, so the select fans out beside the carry chain.
    assign acc_re_low_next = {1'b0, acc_re_low_q} + {1'b0, pt_re_q[11:0]};
    assign acc_im_low_next = {1'b0, acc_im_low_q} + {1'b0, pt_im_q[11:0]};
    assign acc_re_high_next = {acc_re_high_q, 1'b1} + {{7{pt_re_top_q[3]}}, pt_re_top_q, acc_re_carry_q};
    assign acc_im_high_next = {acc_im_high_q, 1'b1} + {{7{pt_im_top_q[3]}}, pt_im_top_q, acc_im_carry_q};

    always @(posedge clk) begin
        if (valid_q[7]) begin
            acc_re_low_q <= seg_first_q ? pt_re_q[11:0] : acc_re_low_next[11:0];
            acc_im_low_q <= seg_first_q ? pt_im_q[11:0] : acc_im_low_next[11:0];
            acc_re_carry_q <= ~seg_first_q & acc_re_low_next[12];
            acc_im_carry_q <= ~seg_first_q & acc_im_low_next[12];
            pt_re_top_q <= pt_re_q[15:12];
            pt_im_top_q <= pt_im_q[15:12];
        end
    end

    always @(posedge clk) begin
        if (valid_q[8]) begin
            acc_re_high_q <= seg_first_d_q ? {{7{pt_re_top_q[3]}}, pt_re_top_q} : acc_re_high_next[11:1];
            acc_im_high_q <= seg_first_d_q ? {{7{pt_im_top_q[3]}}, pt_im_top_q} : acc_im_high_next[11:1];
            acc_re_held_q <= acc_re_low_q;
            acc_im_held_q <= acc_im_low_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_valid_q <= 1'b0;
        end else begin
            seg_valid_q <= valid_q[8] & seg_last_q;
        end
    end

    assign smp0_men = smp_men_q[0];
    assign smp0_wen = 1'b0;
    assign smp0_ren = smp_men_q[0];
    assign smp0_addr = smp_men_q[0] ? smp_addr_q : 9'd0;
    assign smp0_wdata = 32'd0;
    assign smp0_bm = 32'd0;
    assign smp1_men = smp_men_q[1];
    assign smp1_wen = 1'b0;
    assign smp1_ren = smp_men_q[1];
    assign smp1_addr = smp_men_q[1] ? smp_addr_q : 9'd0;
    assign smp1_wdata = 32'd0;
    assign smp1_bm = 32'd0;

    assign chp_men = chp_men_q;
    assign chp_wen = 1'b0;
    assign chp_ren = chp_men_q;
    assign chp_addr = chp_addr_q;
    assign chp_wdata = 64'd0;
    assign chp_bm = 64'd0;

    assign twd_men = twd_men_q;
    assign twd_wen = 1'b0;
    assign twd_ren = twd_men_q;
    assign twd_addr = twd_addr_q;
    assign twd_wdata = 64'd0;
    assign twd_bm = 64'd0;

    assign wrk_b_men = wrk_men_q;
    assign wrk_b_addr = {4{wrk_addr_q}};
    assign wrk_b_wdata = {4{bank_word_q}};

    assign wipe_done = done_q;
    assign seg_valid = seg_valid_q;
    assign seg_re = {acc_re_high_q, acc_re_held_q};
    assign seg_im = {acc_im_high_q, acc_im_held_q};

endmodule
