module coho_fft_ctrl #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                clear,
    input  wire                xf_start,
    input  wire                xf_fit,
    input  wire [7:0]          xf_rate,
    output reg                 xf_done,
    output reg  [3:0]          wrk_rd_men,
    output reg  [31:0]         wrk_rd_addr,
    output reg  [3:0]          wrk_wr_men,
    output reg  [31:0]         wrk_wr_addr,
    output reg                 smp0_men,
    output wire                smp0_wen,
    output reg                 smp0_ren,
    output reg  [8:0]          smp0_addr,
    output wire [31:0]         smp0_wdata,
    output wire [31:0]         smp0_bm,
    output reg                 smp1_men,
    output wire                smp1_wen,
    output reg                 smp1_ren,
    output reg  [8:0]          smp1_addr,
    output wire [31:0]         smp1_wdata,
    output wire [31:0]         smp1_bm,
    output reg                 twd_men,
    output wire                twd_wen,
    output reg                 twd_ren,
    output reg  [7:0]          twd_addr,
    output wire [63:0]         twd_wdata,
    output wire [63:0]         twd_bm,
    input  wire [63:0]         twd_rdata,
    output reg                 csp_men,
    output wire                csp_wen,
    output reg                 csp_ren,
    output reg  [8:0]          csp_addr,
    output wire [63:0]         csp_wdata,
    output wire [63:0]         csp_bm,
    input  wire [63:0]         csp_rdata,
    output reg                 lag_shift,
    output reg                 lag_prime,
    output reg                 xb_src_lag,
    output reg  [7:0]          xb_rd_sel,
    output reg  [3:0]          xb_wr_en,
    output reg  [7:0]          xb_wr_sel,
    output reg                 ln_fwd,
    output reg                 ln_swap,
    output reg                 ln_conj,
    output reg                 ln_unit,
    output reg                 ln_halve,
    output reg                 ln_bypass,
    output reg  [32*LANES-1:0] ln_coef,
    output wire                mag_valid,
    output wire                mag_first,
    output wire                mag_last,
    output wire [8:0]          mag_index,
    input  wire                mag_done
);

    localparam KIND_NATURAL = 2'd0;
    localparam KIND_SPAN = 2'd1;
    localparam KIND_BITREV = 2'd2;

    localparam TABLE_NONE = 2'd0;
    localparam TABLE_TWD = 2'd1;
    localparam TABLE_CSP = 2'd2;

    localparam PHASE_PRIME = 2'd0;
    localparam PHASE_ISSUE = 2'd1;
    localparam PHASE_DRAIN = 2'd2;

    localparam PIPE = 8;

    // read-only use of the sample banks and tables
    assign smp0_wen = 1'b0;
    assign smp0_wdata = 32'd0;
    assign smp0_bm = 32'd0;
    assign smp1_wen = 1'b0;
    assign smp1_wdata = 32'd0;
    assign smp1_bm = 32'd0;
    assign twd_wen = 1'b0;
    assign twd_wdata = 64'd0;
    assign twd_bm = 64'd0;
    assign csp_wen = 1'b0;
    assign csp_wdata = 64'd0;
    assign csp_bm = 64'd0;

    // work array position of butterfly beta, input half (0 = X[i], 1 = X[j])
    function [9:0] point;
        input [1:0] kind;
        input [3:0] span;
        input [8:0] beta;
        input       half;
        reg [11:0] ext;
        integer b;
        begin
            ext = {2'b00, beta, 1'b0};
            point = 10'd0;
            if (kind == KIND_NATURAL) begin
                point = {half, beta};
            end else if (kind == KIND_BITREV) begin
                point[0] = half;
                for (b = 1; b < 9; b = b + 1) begin
                    point[b] = beta[9-b];
                end
                point[9] = beta[0];
            end else begin
                for (b = 0; b < 10; b = b + 1) begin
                    if (b < span) begin
                        point[b] = ext[b+2];
                    end else if (b == span) begin
                        point[b] = half;
                    end else if (b == span + 1) begin
                        point[b] = beta[0];
                    end else begin
                        point[b] = ext[b];
                    end
                end
            end
        end
    endfunction

    function [1:0] bank;
        input [9:0] x;
        begin
            bank[0] = x[0] ^ x[1] ^ x[3] ^ x[5] ^ x[7] ^ x[9];
            bank[1] = x[0] ^ x[2] ^ x[4] ^ x[6] ^ x[8];
        end
    endfunction

    // twiddle word of a span stage: the top span bits are beta[span:1]
    function [7:0] span_word;
        input [3:0] span;
        input [8:0] beta;
        reg [11:0] ext;
        integer b;
        begin
            ext = {2'b00, beta, 1'b0};
            span_word = 8'd0;
            for (b = 0; b < 8; b = b + 1) begin
                if (b + span >= 8) begin
                    span_word[b] = ext[b+span-6];
                end
            end
        end
    endfunction

    // pass configuration
    reg         running;
    reg  [4:0]  pass;
    reg  [1:0]  phase;
    reg  [9:0]  count;
    reg  [1:0]  cfg_kind;
    reg  [3:0]  cfg_span;
    reg  [1:0]  cfg_table;
    reg  [3:0]  cfg_prime;
    reg         cfg_sample;
    reg         cfg_serial;
    reg         cfg_write;
    reg         cfg_mag;
    reg         cfg_final;
    reg  [9:0]  cfg_offset;

    wire [9:0] rate = {{2{xf_rate[7]}}, xf_rate};
    wire       starting = xf_start && !running;

    reg  [4:0] next_pass;
    reg  [1:0] new_kind;
    reg  [3:0] new_span;
    reg  [1:0] new_table;
    reg  [3:0] new_prime;
    reg        new_sample;
    reg        new_serial;
    reg        new_write;
    reg        new_mag;
    reg        new_final;
    reg  [9:0] new_offset;
    reg        new_fwd;
    reg        new_swap;
    reg        new_conj;
    reg        new_unit;
    reg        new_halve;
    reg        new_bypass;

    always @(*) begin
        next_pass = starting ? 5'd0 : pass + 5'd1;
        new_kind = KIND_SPAN;
        new_span = 4'd0;
        new_table = TABLE_TWD;
        new_prime = 4'd0;
        new_sample = 1'b0;
        new_serial = 1'b0;
        new_write = 1'b1;
        new_mag = 1'b0;
        new_final = 1'b0;
        new_offset = 10'd0;
        new_fwd = 1'b1;
        new_swap = 1'b0;
        new_conj = 1'b0;
        new_unit = 1'b0;
        new_halve = 1'b0;
        new_bypass = 1'b0;
        if (next_pass == 5'd0) begin
            new_kind = KIND_NATURAL;
            new_sample = !xf_fit;
            new_prime = xf_fit ? 4'd0 : 4'd8;
            new_bypass = !xf_fit;
        end else if (next_pass <= 5'd8) begin
            new_span = 4'd9 - next_pass[3:0];
        end else if (next_pass == 5'd9 && xf_fit) begin
            new_kind = KIND_BITREV;
            new_table = TABLE_NONE;
            new_unit = 1'b1;
            new_serial = 1'b1;
            new_mag = 1'b1;
            new_final = 1'b1;
        end else if (next_pass == 5'd9) begin
            new_kind = KIND_BITREV;
            new_table = TABLE_CSP;
            new_prime = 4'd1;
            new_offset = 10'd512 - rate;
        end else if (next_pass == 5'd10) begin
            new_kind = KIND_BITREV;
            new_table = TABLE_CSP;
            new_prime = 4'd1;
            new_offset = 10'd0 - rate;
            new_fwd = 1'b0;
            new_swap = 1'b1;
        end else if (next_pass <= 5'd18) begin
            new_span = next_pass[3:0] - 4'd10;
            new_fwd = 1'b0;
            new_conj = 1'b1;
            new_halve = (next_pass >= 5'd15);
        end else begin
            new_kind = KIND_NATURAL;
            new_serial = 1'b1;
            new_write = 1'b0;
            new_mag = 1'b1;
            new_final = 1'b1;
            new_fwd = 1'b0;
            new_conj = 1'b1;
            new_halve = 1'b1;
        end
    end

    // issue sequence: one butterfly per lane a cycle, or one every two cycles in a serial pass
    wire        single = (LANES == 1) || cfg_serial;
    wire [9:0]  last_count = cfg_serial ? 10'd1022 : ((LANES == 1) ? 10'd511 : 10'd255);
    wire        issuing = running && (phase == PHASE_ISSUE);
    wire        priming = running && (phase == PHASE_PRIME);
    wire        new_op = issuing && !(cfg_serial && count[0]);
    wire        new_last = issuing && (count == last_count);
    wire        new_first = (count == 10'd0);
    wire [8:0]  new_beta = priming ? count[8:0] : (cfg_serial ? count[9:1] : ((LANES == 1) ? count[8:0] : {count[7:0], 1'b0}));

    // token pipeline, stage k is valid k cycles after the work-bank read request
    reg        tok_op [0:PIPE-1];
    reg        tok_prime [0:PIPE-1];
    reg        tok_first [0:PIPE-1];
    reg        tok_last [0:PIPE-1];
    reg  [8:0] tok_beta [0:PIPE-1];

    // pass 0 reads the samples one cycle ahead of its token, because the lag product takes a stage
    reg        pre_op;
    reg        pre_prime;
    reg        pre_first;
    reg        pre_last;
    reg  [8:0] pre_beta;

    wire       in_op = cfg_sample ? pre_op : new_op;
    wire       in_prime = cfg_sample ? pre_prime : priming;
    wire       in_first = cfg_sample ? pre_first : new_first;
    wire       in_last = cfg_sample ? pre_last : new_last;
    wire [8:0] in_beta = cfg_sample ? pre_beta : new_beta;

    wire       wr_tap_op = cfg_sample ? tok_op[6] : tok_op[7];
    wire       wr_tap_last = cfg_sample ? tok_last[6] : tok_last[7];
    wire [8:0] wr_tap_beta = cfg_sample ? tok_beta[6] : tok_beta[7];
    wire       sel_tap_op = cfg_sample ? tok_op[5] : tok_op[6];
    wire [8:0] sel_tap_beta = cfg_sample ? tok_beta[5] : tok_beta[6];

    wire pass_end = running && (phase == PHASE_DRAIN) && !cfg_final && wr_tap_op && wr_tap_last;
    wire bin_end = running && (phase == PHASE_DRAIN) && cfg_final && mag_done;

    // sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            pass <= 5'd0;
            phase <= PHASE_DRAIN;
            count <= 10'd0;
            xf_done <= 1'b0;
        end else begin
            xf_done <= bin_end;
            if (starting || pass_end) begin
                running <= 1'b1;
                pass <= next_pass;
                phase <= (new_prime != 4'd0) ? PHASE_PRIME : PHASE_ISSUE;
                count <= 10'd0;
            end else if (bin_end) begin
                running <= 1'b0;
                phase <= PHASE_DRAIN;
            end else if (priming) begin
                if (count[3:0] == cfg_prime - 4'd1) begin
                    phase <= PHASE_ISSUE;
                    count <= 10'd0;
                end else begin
                    count <= count + 10'd1;
                end
            end else if (issuing) begin
                if (new_last) begin
                    phase <= PHASE_DRAIN;
                    count <= 10'd0;
                end else begin
                    count <= count + 10'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_kind <= KIND_NATURAL;
            cfg_span <= 4'd0;
            cfg_table <= TABLE_NONE;
            cfg_prime <= 4'd0;
            cfg_sample <= 1'b0;
            cfg_serial <= 1'b0;
            cfg_write <= 1'b0;
            cfg_mag <= 1'b0;
            cfg_final <= 1'b0;
            cfg_offset <= 10'd0;
            xb_src_lag <= 1'b0;
            ln_fwd <= 1'b0;
            ln_swap <= 1'b0;
            ln_conj <= 1'b0;
            ln_unit <= 1'b0;
            ln_halve <= 1'b0;
            ln_bypass <= 1'b0;
        end else if (starting || pass_end) begin
            cfg_kind <= new_kind;
            cfg_span <= new_span;
            cfg_table <= new_table;
            cfg_prime <= new_prime;
            cfg_sample <= new_sample;
            cfg_serial <= new_serial;
            cfg_write <= new_write;
            cfg_mag <= new_mag;
            cfg_final <= new_final;
            cfg_offset <= new_offset;
            xb_src_lag <= new_sample;
            ln_fwd <= new_fwd;
            ln_swap <= new_swap;
            ln_conj <= new_conj;
            ln_unit <= new_unit;
            ln_halve <= new_halve;
            ln_bypass <= new_bypass;
        end
    end

    // tokens, emptied at every pass change
    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre_op <= 1'b0;
            pre_prime <= 1'b0;
            for (k = 0; k < PIPE; k = k + 1) begin
                tok_op[k] <= 1'b0;
                tok_prime[k] <= 1'b0;
            end
        end else if (starting || pass_end || bin_end) begin
            pre_op <= 1'b0;
            pre_prime <= 1'b0;
            for (k = 0; k < PIPE; k = k + 1) begin
                tok_op[k] <= 1'b0;
                tok_prime[k] <= 1'b0;
            end
        end else begin
            pre_op <= new_op;
            pre_prime <= priming;
            tok_op[0] <= in_op;
            tok_prime[0] <= in_prime;
            for (k = 1; k < PIPE; k = k + 1) begin
                tok_op[k] <= tok_op[k-1];
                tok_prime[k] <= tok_prime[k-1];
            end
        end
    end

    integer stage;

    always @(posedge clk) begin
        pre_first <= new_first;
        pre_last <= new_last;
        pre_beta <= new_beta;
        tok_first[0] <= in_first;
        tok_last[0] <= in_last;
        tok_beta[0] <= in_beta;
        for (stage = 1; stage < PIPE; stage = stage + 1) begin
            tok_first[stage] <= tok_first[stage-1];
            tok_last[stage] <= tok_last[stage-1];
            tok_beta[stage] <= tok_beta[stage-1];
        end
    end

    // the four slots of a butterfly cycle: lane 0 X[i], lane 0 X[j], lane 1 X[i], lane 1 X[j]
    function [39:0] slot_points;
        input [1:0] kind;
        input [3:0] span;
        input [8:0] beta;
        begin
            slot_points[9:0] = point(kind, span, beta, 1'b0);
            slot_points[19:10] = point(kind, span, beta, 1'b1);
            slot_points[29:20] = point(kind, span, beta | 9'd1, 1'b0);
            slot_points[39:30] = point(kind, span, beta | 9'd1, 1'b1);
        end
    endfunction

    // per bank: {source slot [7:0], enable [3:0], address [31:0]}
    function [43:0] bank_route;
        input [39:0] points;
        input [3:0]  valid;
        integer b;
        integer s;
        begin
            bank_route = 44'd0;
            for (b = 0; b < 4; b = b + 1) begin
                for (s = 0; s < 4; s = s + 1) begin
                    if (valid[s] && (bank(points[10*s+:10]) == b)) begin
                        bank_route[36+2*b+:2] = s;
                        bank_route[32+b] = 1'b1;
                        bank_route[8*b+:8] = points[10*s+2+:8];
                    end
                end
            end
        end
    endfunction

    wire [3:0]  slot_mask = single ? 4'b0011 : 4'b1111;

    // work-bank reads
    wire [39:0] rd_points = slot_points(cfg_kind, cfg_span, in_beta);
    wire [43:0] rd_route = bank_route(rd_points, slot_mask & {4{in_op && !cfg_sample}});

    always @(posedge clk) begin
        if (clear) begin
            wrk_rd_men <= 4'd0;
            wrk_rd_addr <= 32'd0;
        end else begin
            wrk_rd_men <= rd_route[35:32];
            wrk_rd_addr <= rd_route[31:0];
        end
    end

    // sample reads in pass 0: priming words at the ends of A and of the first half of B, then B
    wire smp_read = cfg_sample && (priming || (new_op && (LANES == 2 || !new_beta[0])));
    reg  smp_prime;
    reg  smp_valid_d1;
    reg  smp_prime_d1;

    always @(posedge clk) begin
        if (clear) begin
            smp0_men <= 1'b0;
            smp0_ren <= 1'b0;
            smp0_addr <= 9'd0;
            smp1_men <= 1'b0;
            smp1_ren <= 1'b0;
            smp1_addr <= 9'd0;
        end else begin
            smp0_men <= smp_read;
            smp0_ren <= smp_read;
            smp1_men <= smp_read;
            smp1_ren <= smp_read;
            if (!smp_read) begin
                smp0_addr <= 9'd0;
                smp1_addr <= 9'd0;
            end else if (priming) begin
                smp0_addr <= {6'b111111, count[2:0]};
                smp1_addr <= {6'b011111, count[2:0]};
            end else begin
                smp0_addr <= {1'b1, new_beta[8:1]};
                smp1_addr <= {1'b1, new_beta[8:1]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_prime <= 1'b0;
            smp_valid_d1 <= 1'b0;
            smp_prime_d1 <= 1'b0;
            lag_shift <= 1'b0;
            lag_prime <= 1'b0;
        end else begin
            smp_prime <= smp_read && priming;
            smp_valid_d1 <= smp0_men;
            smp_prime_d1 <= smp_prime;
            lag_shift <= smp_valid_d1;
            lag_prime <= smp_prime_d1;
        end
    end

    // crossbar read sources, valid with the read data: a bank, or a lag product slot in pass 0
    wire [39:0] sel_points = slot_points(cfg_kind, cfg_span, tok_beta[1]);
    reg  [7:0]  rd_sel_next;
    integer s;

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (cfg_sample) begin
                rd_sel_next[2*s+:2] = {tok_beta[1][0] | s[1], s[0]};
            end else begin
                rd_sel_next[2*s+:2] = bank(sel_points[10*s+:10]);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xb_rd_sel <= 8'd0;
        end else if (tok_op[1]) begin
            xb_rd_sel <= rd_sel_next;
        end
    end

    // table reads, with the lane-0 and lane-1 spectrum indices
    wire [8:0] beta_high = single ? in_beta : (in_beta | 9'd1);
    wire [9:0] bin_high = {1'b0, beta_high} + cfg_offset;
    wire [9:0] bin_prime = cfg_offset - 10'd1;
    wire       twd_read = in_op && (cfg_table == TABLE_TWD);
    wire       csp_read = (in_op || in_prime) && (cfg_table == TABLE_CSP);

    always @(posedge clk) begin
        if (clear) begin
            twd_men <= 1'b0;
            twd_ren <= 1'b0;
            twd_addr <= 8'd0;
            csp_men <= 1'b0;
            csp_ren <= 1'b0;
            csp_addr <= 9'd0;
        end else begin
            twd_men <= twd_read;
            twd_ren <= twd_read;
            if (!twd_read) begin
                twd_addr <= 8'd0;
            end else if (cfg_kind == KIND_NATURAL) begin
                twd_addr <= in_beta[8:1];
            end else begin
                twd_addr <= span_word(cfg_span, in_beta);
            end
            csp_men <= csp_read;
            csp_ren <= csp_read;
            if (!csp_read) begin
                csp_addr <= 9'd0;
            end else if (in_prime) begin
                csp_addr <= bin_prime[9:1];
            end else begin
                csp_addr <= bin_high[9:1];
            end
        end
    end

    // coefficient source per lane: 0 low half, 1 high half, 2 the previous spectrum word's high half
    wire [9:0] bin_low = {1'b0, tok_beta[1]} + cfg_offset;
    reg  [1:0] coef_src_next [0:1];
    reg  [1:0] coef_src [0:1];
    integer l;

    always @(*) begin
        for (l = 0; l < 2; l = l + 1) begin
            if (cfg_table == TABLE_CSP) begin
                if (!single && (l == 0) && bin_low[0]) begin
                    coef_src_next[l] = 2'd2;
                end else begin
                    coef_src_next[l] = {1'b0, bin_low[0] ^ (l == 1)};
                end
            end else if (cfg_kind == KIND_NATURAL) begin
                coef_src_next[l] = {1'b0, tok_beta[1][0] | (l == 1)};
            end else begin
                coef_src_next[l] = 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (tok_op[1]) begin
            coef_src[0] <= coef_src_next[0];
            coef_src[1] <= coef_src_next[1];
        end
    end

    wire [63:0] table_word = (cfg_table == TABLE_CSP) ? csp_rdata : twd_rdata;
    reg  [31:0] carry_word;

    always @(posedge clk) begin
        if (cfg_table == TABLE_CSP) begin
            carry_word <= csp_rdata[63:32];
        end
    end

    integer lane;

    always @(posedge clk) begin
        if (tok_op[2]) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                case (coef_src[lane])
                    2'd0: ln_coef[32*lane+:32] <= table_word[31:0];
                    2'd1: ln_coef[32*lane+:32] <= table_word[63:32];
                    default: ln_coef[32*lane+:32] <= carry_word;
                endcase
            end
        end
    end

    // write side: crossbar selects one cycle ahead of the bank write registers
    wire [39:0] wr_sel_points = slot_points(cfg_kind, cfg_span, sel_tap_beta);
    wire [43:0] wr_sel_route = bank_route(wr_sel_points, slot_mask & {4{sel_tap_op && cfg_write}});
    wire [39:0] wr_points = slot_points(cfg_kind, cfg_span, wr_tap_beta);
    wire [43:0] wr_route = bank_route(wr_points, slot_mask & {4{wr_tap_op && cfg_write}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xb_wr_en <= 4'd0;
            xb_wr_sel <= 8'd0;
        end else begin
            xb_wr_en <= wr_sel_route[35:32];
            xb_wr_sel <= wr_sel_route[43:36];
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            wrk_wr_men <= 4'd0;
            wrk_wr_addr <= 32'd0;
        end else begin
            wrk_wr_men <= wr_route[35:32];
            wrk_wr_addr <= wr_route[31:0];
        end
    end

    // lane 0 outputs of pass 19 and of the fit's last stage go to the magnitude unit
    assign mag_valid = tok_op[7] && cfg_mag;
    assign mag_first = tok_first[7];
    assign mag_last = tok_last[7];
    assign mag_index = tok_beta[7];

`ifndef SYNTHESIS
    // four distinct banks in every cycle, reads and writes
    integer sa;
    integer sb;

    always @(posedge clk) begin
        for (sa = 0; sa < 4; sa = sa + 1) begin
            for (sb = sa + 1; sb < 4; sb = sb + 1) begin
                if (in_op && !cfg_sample && slot_mask[sb]) begin
                    assert (bank(rd_points[10*sa+:10]) != bank(rd_points[10*sb+:10]));
                end
                if (wr_tap_op && cfg_write && slot_mask[sb]) begin
                    assert (bank(wr_points[10*sa+:10]) != bank(wr_points[10*sb+:10]));
                end
            end
        end
    end

    // every write finds its read at most eight request cycles earlier, which is nine clock edges.
    // With one lane the odd butterfly of pass 0 uses the sample word read for the even one, a cycle sooner.
    reg  [8:0] read_history [0:3][1:9];
    reg  [9:0] sample_history [1:9];
    reg  [9:0] written;
    reg        found;
    reg        sample_write;
    integer    b;
    integer    d;
    integer    reach;

    always @(posedge clk) begin
        reach = (LANES == 1 && sample_write) ? 9 : 8;
        for (b = 0; b < 4; b = b + 1) begin
            if (wrk_wr_men[b]) begin
                written[9:2] = wrk_wr_addr[8*b+:8];
                written[0] = b[1] ^ written[2] ^ written[4] ^ written[6] ^ written[8];
                written[1] = b[0] ^ written[0] ^ written[3] ^ written[5] ^ written[7] ^ written[9];
                found = 1'b0;
                for (d = 1; d <= reach; d = d + 1) begin
                    if (sample_write) begin
                        found = found | (sample_history[d] == {1'b1, 1'b1, written[8:1]});
                    end else begin
                        found = found | (read_history[b][d] == {1'b1, wrk_wr_addr[8*b+:8]});
                    end
                end
                assert (found);
            end
        end
        for (b = 0; b < 4; b = b + 1) begin
            for (d = 9; d > 1; d = d - 1) begin
                read_history[b][d] <= read_history[b][d-1];
            end
            read_history[b][1] <= {wrk_rd_men[b], wrk_rd_addr[8*b+:8]};
        end
        for (d = 9; d > 1; d = d - 1) begin
            sample_history[d] <= sample_history[d-1];
        end
        sample_history[1] <= {smp0_men, smp0_addr};
        sample_write <= cfg_sample;
    end
`endif

endmodule
