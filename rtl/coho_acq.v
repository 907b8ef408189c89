module coho_acq #(
    parameter LANES = 1
) (
    input  wire        clk_core,
    input  wire        clk_fe,
    input  wire        clk_reg,
    input  wire        rst_core_n,
    input  wire        rst_fe_n,
    input  wire        rst_reg_n,

    input  wire [15:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    input  wire [47:0] cmd_data,
    input  wire        cmd_valid,
    output wire        cmd_ready,

    output wire [63:0] res_data,
    output wire        res_valid,
    input  wire        res_ready,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [13:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,
    output wire        reg_err,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // resets
    wire          rst_core_sync_n;
    wire          core_clear;
    wire          rst_fe_sync_n;
    wire          rst_reg_sync_n;

    coho_reset_sync u_rst_core (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(rst_core_sync_n),
        .clear_out(core_clear)
    );

    coho_reset_sync u_rst_fe (
        .clk(clk_fe),
        .rst_in_n(rst_fe_n),
        .test_mode(test_mode),
        .rst_out_n(rst_fe_sync_n),
        .clear_out()
    );

    coho_reset_sync u_rst_reg (
        .clk(clk_reg),
        .rst_in_n(rst_reg_n),
        .test_mode(test_mode),
        .rst_out_n(rst_reg_sync_n),
        .clear_out()
    );

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // clock gates
    // The unit gates have no asynchronous reset, because an enable that fell between edges could cut short a
    // pulse of a clock that drives SRAM requests. The synchronous clear opens them during a reset instead.
    wire [LANES-1:0] en_lane;
    wire          en_xform;
    wire          en_cap;
    wire          en_mag;
    wire          en_fit;
    wire [LANES-1:0] gclk_lane;
    wire          gclk_xform;
    wire          gclk_cap;
    wire          gclk_mag;
    wire          gclk_fit;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_gate
            coho_clock_gate u_cg_lane (
                .clk(clk_core),
                .rst_n(1'b1),
                .clear(core_clear),
                .enable(en_lane[lane]),
                .scan_en(scan_en),
                .gclk(gclk_lane[lane])
            );
        end
    endgenerate

    coho_clock_gate u_cg_xform (
        .clk(clk_core),
        .rst_n(1'b1),
        .clear(core_clear),
        .enable(en_xform),
        .scan_en(scan_en),
        .gclk(gclk_xform)
    );

    coho_clock_gate u_cg_cap (
        .clk(clk_core),
        .rst_n(1'b1),
        .clear(core_clear),
        .enable(en_cap),
        .scan_en(scan_en),
        .gclk(gclk_cap)
    );

    coho_clock_gate u_cg_mag (
        .clk(clk_core),
        .rst_n(1'b1),
        .clear(core_clear),
        .enable(en_mag),
        .scan_en(scan_en),
        .gclk(gclk_mag)
    );

    coho_clock_gate u_cg_fit (
        .clk(clk_core),
        .rst_n(1'b1),
        .clear(core_clear),
        .enable(en_fit),
        .scan_en(scan_en),
        .gclk(gclk_fit)
    );

    // smp0 requests
    wire          cap_smp0_men;
    wire          cap_smp0_wen;
    wire          cap_smp0_ren;
    wire [8:0]    cap_smp0_addr;
    wire [31:0]   cap_smp0_wdata;
    wire [31:0]   cap_smp0_bm;
    wire          xf_smp0_men;
    wire          xf_smp0_wen;
    wire          xf_smp0_ren;
    wire [8:0]    xf_smp0_addr;
    wire [31:0]   xf_smp0_wdata;
    wire [31:0]   xf_smp0_bm;
    wire          wp_smp0_men;
    wire          wp_smp0_wen;
    wire          wp_smp0_ren;
    wire [8:0]    wp_smp0_addr;
    wire [31:0]   wp_smp0_wdata;
    wire [31:0]   wp_smp0_bm;
    wire          br_smp0_men;
    wire          br_smp0_wen;
    wire          br_smp0_ren;
    wire [8:0]    br_smp0_addr;
    wire [31:0]   br_smp0_wdata;
    wire [31:0]   br_smp0_bm;
    wire [31:0]   smp0_rdata;

    // smp1 requests
    wire          cap_smp1_men;
    wire          cap_smp1_wen;
    wire          cap_smp1_ren;
    wire [8:0]    cap_smp1_addr;
    wire [31:0]   cap_smp1_wdata;
    wire [31:0]   cap_smp1_bm;
    wire          xf_smp1_men;
    wire          xf_smp1_wen;
    wire          xf_smp1_ren;
    wire [8:0]    xf_smp1_addr;
    wire [31:0]   xf_smp1_wdata;
    wire [31:0]   xf_smp1_bm;
    wire          wp_smp1_men;
    wire          wp_smp1_wen;
    wire          wp_smp1_ren;
    wire [8:0]    wp_smp1_addr;
    wire [31:0]   wp_smp1_wdata;
    wire [31:0]   wp_smp1_bm;
    wire          br_smp1_men;
    wire          br_smp1_wen;
    wire          br_smp1_ren;
    wire [8:0]    br_smp1_addr;
    wire [31:0]   br_smp1_wdata;
    wire [31:0]   br_smp1_bm;
    wire [31:0]   smp1_rdata;

    // csp requests
    wire          xf_csp_men;
    wire          xf_csp_wen;
    wire          xf_csp_ren;
    wire [8:0]    xf_csp_addr;
    wire [63:0]   xf_csp_wdata;
    wire [63:0]   xf_csp_bm;
    wire          br_csp_men;
    wire          br_csp_wen;
    wire          br_csp_ren;
    wire [8:0]    br_csp_addr;
    wire [63:0]   br_csp_wdata;
    wire [63:0]   br_csp_bm;
    wire [63:0]   csp_rdata;

    // srf requests
    wire          mg_srf_men;
    wire          mg_srf_wen;
    wire          mg_srf_ren;
    wire [8:0]    mg_srf_addr;
    wire [63:0]   mg_srf_wdata;
    wire [63:0]   mg_srf_bm;
    wire          pk_srf_men;
    wire          pk_srf_wen;
    wire          pk_srf_ren;
    wire [8:0]    pk_srf_addr;
    wire [63:0]   pk_srf_wdata;
    wire [63:0]   pk_srf_bm;
    wire          br_srf_men;
    wire          br_srf_wen;
    wire          br_srf_ren;
    wire [8:0]    br_srf_addr;
    wire [63:0]   br_srf_wdata;
    wire [63:0]   br_srf_bm;
    wire [63:0]   srf_rdata;

    // chp requests
    wire          wp_chp_men;
    wire          wp_chp_wen;
    wire          wp_chp_ren;
    wire [5:0]    wp_chp_addr;
    wire [63:0]   wp_chp_wdata;
    wire [63:0]   wp_chp_bm;
    wire          br_chp_men;
    wire          br_chp_wen;
    wire          br_chp_ren;
    wire [5:0]    br_chp_addr;
    wire [63:0]   br_chp_wdata;
    wire [63:0]   br_chp_bm;
    wire [63:0]   chp_rdata;

    // twd requests
    wire          xf_twd_men;
    wire          xf_twd_wen;
    wire          xf_twd_ren;
    wire [7:0]    xf_twd_addr;
    wire [63:0]   xf_twd_wdata;
    wire [63:0]   xf_twd_bm;
    wire          wp_twd_men;
    wire          wp_twd_wen;
    wire          wp_twd_ren;
    wire [7:0]    wp_twd_addr;
    wire [63:0]   wp_twd_wdata;
    wire [63:0]   wp_twd_bm;
    wire          br_twd_men;
    wire          br_twd_wen;
    wire          br_twd_ren;
    wire [7:0]    br_twd_addr;
    wire [63:0]   br_twd_wdata;
    wire [63:0]   br_twd_bm;
    wire [63:0]   twd_rdata;







    // work bank requests
    wire [3:0]    xf_wrk_a_men;
    wire [31:0]   xf_wrk_a_addr;
    wire [3:0]    xf_wrk_b_men;
    wire [31:0]   xf_wrk_b_addr;
    wire [127:0]  xb_wrk_b_wdata;
    wire [3:0]    wp_wrk_b_men;
    wire [31:0]   wp_wrk_b_addr;
    wire [127:0]  wp_wrk_b_wdata;
    wire [3:0]    br_wrk_a_men;
    wire [31:0]   br_wrk_a_addr;
    wire [3:0]    br_wrk_b_men;
    wire [31:0]   br_wrk_b_addr;
    wire [127:0]  br_wrk_b_wdata;
    wire [127:0]  wrk_a_rdata;

    // sample path
    wire          gclk_fe;
    wire          fifo_wr;
    wire [16:0]   fifo_wdata;
    wire [3:0]    fifo_level;
    wire          core_reset_fe;
    wire          fifo_pop;
    wire          fifo_valid;
    wire [16:0]   fifo_data;
    wire          fe_reset_core;
    wire          arm;

    // sequencer handshakes
    wire          cap_start;
    wire          cap_done;
    wire          cap_fail;
    wire          cap_armed;
    wire          xf_start;
    wire          xf_fit;
    wire [7:0]    xf_rate;
    wire          xf_first;
    wire          xf_done;
    wire [9:0]    dop_bin;
    wire [30:0]   dop_energy;
    wire          fit_start;
    wire          fit_second;
    wire [11:0]   fit_offset;
    wire [23:0]   fit_rate;
    wire          fit_done;
    wire [15:0]   fit_slope;
    wire [15:0]   fit_theta0;
    wire          wipe_done;
    wire          seg_valid;
    wire [22:0]   seg_re;
    wire [22:0]   seg_im;
    wire          ang_valid;
    wire [15:0]   ang;
    wire          pk_start;
    wire          pk_done;
    wire [7:0]    pk_valid;
    wire [79:0]   pk_phase;
    wire [63:0]   pk_rate;
    wire [191:0]  pk_energy;
    wire          tab_req;
    wire          tab_grant;
    wire          tab_busy;
    wire          busy;
    wire          buf_full;
    wire [4:0]    lag;

    // register crossing
    wire          xreq;
    wire          xwe;
    wire [13:0]   xaddr;
    wire [31:0]   xwdata;
    wire          xack;
    wire [31:0]   xrdata;
    wire          xerr;

    // transform internals
    wire          lag_shift;
    wire          lag_prime;
    wire [127:0]  lag_y;
    wire          xb_src_lag;
    wire [7:0]    xb_rd_sel;
    wire [3:0]    xb_wr_en;
    wire [7:0]    xb_wr_sel;
    wire          ln_fwd;
    wire          ln_swap;
    wire          ln_conj;
    wire          ln_unit;
    wire          ln_halve;
    wire          ln_bypass;
    wire [32*LANES-1:0] ln_coef;
    wire [64*LANES-1:0] lane_in;
    wire [64*LANES-1:0] lane_out;
    wire          mag_valid;
    wire          mag_first;
    wire          mag_last;
    wire [8:0]    mag_index;
    wire          mag_done;

    // memories
    coho_sram_1p #(
        .WORDS(512),
        .BITS(32),
        .ADDR_BITS(9)
    ) u_smp0 (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .men(cap_smp0_men | xf_smp0_men | wp_smp0_men | br_smp0_men),
        .wen(cap_smp0_wen | xf_smp0_wen | wp_smp0_wen | br_smp0_wen),
        .ren(cap_smp0_ren | xf_smp0_ren | wp_smp0_ren | br_smp0_ren),
        .addr(cap_smp0_addr | xf_smp0_addr | wp_smp0_addr | br_smp0_addr),
        .wdata(cap_smp0_wdata | xf_smp0_wdata | wp_smp0_wdata | br_smp0_wdata),
        .bm(cap_smp0_bm | xf_smp0_bm | wp_smp0_bm | br_smp0_bm),
        .rdata(smp0_rdata)
    );

    coho_sram_1p #(
        .WORDS(512),
        .BITS(32),
        .ADDR_BITS(9)
    ) u_smp1 (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .men(cap_smp1_men | xf_smp1_men | wp_smp1_men | br_smp1_men),
        .wen(cap_smp1_wen | xf_smp1_wen | wp_smp1_wen | br_smp1_wen),
        .ren(cap_smp1_ren | xf_smp1_ren | wp_smp1_ren | br_smp1_ren),
        .addr(cap_smp1_addr | xf_smp1_addr | wp_smp1_addr | br_smp1_addr),
        .wdata(cap_smp1_wdata | xf_smp1_wdata | wp_smp1_wdata | br_smp1_wdata),
        .bm(cap_smp1_bm | xf_smp1_bm | wp_smp1_bm | br_smp1_bm),
        .rdata(smp1_rdata)
    );

    coho_sram_2p_256x32 u_wrk0 (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .a_men(xf_wrk_a_men[0] | br_wrk_a_men[0]),
        .a_addr(xf_wrk_a_addr[7:0] | br_wrk_a_addr[7:0]),
        .a_rdata(wrk_a_rdata[31:0]),
        .b_men(xf_wrk_b_men[0] | wp_wrk_b_men[0] | br_wrk_b_men[0]),
        .b_addr(xf_wrk_b_addr[7:0] | wp_wrk_b_addr[7:0] | br_wrk_b_addr[7:0]),
        .b_wdata(xb_wrk_b_wdata[31:0] | wp_wrk_b_wdata[31:0] | br_wrk_b_wdata[31:0])
    );

    coho_sram_2p_256x32 u_wrk1 (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .a_men(xf_wrk_a_men[1] | br_wrk_a_men[1]),
        .a_addr(xf_wrk_a_addr[15:8] | br_wrk_a_addr[15:8]),
        .a_rdata(wrk_a_rdata[63:32]),
        .b_men(xf_wrk_b_men[1] | wp_wrk_b_men[1] | br_wrk_b_men[1]),
        .b_addr(xf_wrk_b_addr[15:8] | wp_wrk_b_addr[15:8] | br_wrk_b_addr[15:8]),
        .b_wdata(xb_wrk_b_wdata[63:32] | wp_wrk_b_wdata[63:32] | br_wrk_b_wdata[63:32])
    );

    coho_sram_2p_256x32 u_wrk2 (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .a_men(xf_wrk_a_men[2] | br_wrk_a_men[2]),
        .a_addr(xf_wrk_a_addr[23:16] | br_wrk_a_addr[23:16]),
        .a_rdata(wrk_a_rdata[95:64]),
        .b_men(xf_wrk_b_men[2] | wp_wrk_b_men[2] | br_wrk_b_men[2]),
        .b_addr(xf_wrk_b_addr[23:16] | wp_wrk_b_addr[23:16] | br_wrk_b_addr[23:16]),
        .b_wdata(xb_wrk_b_wdata[95:64] | wp_wrk_b_wdata[95:64] | br_wrk_b_wdata[95:64])
    );

    coho_sram_2p_256x32 u_wrk3 (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .a_men(xf_wrk_a_men[3] | br_wrk_a_men[3]),
        .a_addr(xf_wrk_a_addr[31:24] | br_wrk_a_addr[31:24]),
        .a_rdata(wrk_a_rdata[127:96]),
        .b_men(xf_wrk_b_men[3] | wp_wrk_b_men[3] | br_wrk_b_men[3]),
        .b_addr(xf_wrk_b_addr[31:24] | wp_wrk_b_addr[31:24] | br_wrk_b_addr[31:24]),
        .b_wdata(xb_wrk_b_wdata[127:96] | wp_wrk_b_wdata[127:96] | br_wrk_b_wdata[127:96])
    );

    coho_sram_1p #(
        .WORDS(512),
        .BITS(64),
        .ADDR_BITS(9)
    ) u_csp (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .men(xf_csp_men | br_csp_men),
        .wen(xf_csp_wen | br_csp_wen),
        .ren(xf_csp_ren | br_csp_ren),
        .addr(xf_csp_addr | br_csp_addr),
        .wdata(xf_csp_wdata | br_csp_wdata),
        .bm(xf_csp_bm | br_csp_bm),
        .rdata(csp_rdata)
    );

    coho_sram_1p #(
        .WORDS(512),
        .BITS(64),
        .ADDR_BITS(9)
    ) u_srf (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .men(mg_srf_men | pk_srf_men | br_srf_men),
        .wen(mg_srf_wen | pk_srf_wen | br_srf_wen),
        .ren(mg_srf_ren | pk_srf_ren | br_srf_ren),
        .addr(mg_srf_addr | pk_srf_addr | br_srf_addr),
        .wdata(mg_srf_wdata | pk_srf_wdata | br_srf_wdata),
        .bm(mg_srf_bm | pk_srf_bm | br_srf_bm),
        .rdata(srf_rdata)
    );

    coho_sram_1p #(
        .WORDS(64),
        .BITS(64),
        .ADDR_BITS(6)
    ) u_chp (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .men(wp_chp_men | br_chp_men),
        .wen(wp_chp_wen | br_chp_wen),
        .ren(wp_chp_ren | br_chp_ren),
        .addr(wp_chp_addr | br_chp_addr),
        .wdata(wp_chp_wdata | br_chp_wdata),
        .bm(wp_chp_bm | br_chp_bm),
        .rdata(chp_rdata)
    );

    coho_sram_1p #(
        .WORDS(256),
        .BITS(64),
        .ADDR_BITS(8)
    ) u_twd (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .scan_en(scan_en),
        .men(xf_twd_men | wp_twd_men | br_twd_men),
        .wen(xf_twd_wen | wp_twd_wen | br_twd_wen),
        .ren(xf_twd_ren | wp_twd_ren | br_twd_ren),
        .addr(xf_twd_addr | wp_twd_addr | br_twd_addr),
        .wdata(xf_twd_wdata | wp_twd_wdata | br_twd_wdata),
        .bm(xf_twd_bm | wp_twd_bm | br_twd_bm),
        .rdata(twd_rdata)
    );

    // sample path
    coho_fe_rx u_fe_rx (
        .clk_fe(clk_fe),
        .rst_n(rst_fe_sync_n),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .arm(arm),
        .core_reset_fe(core_reset_fe),
        .fifo_level(fifo_level),
        .gclk_fe(gclk_fe),
        .fifo_wr(fifo_wr),
        .fifo_wdata(fifo_wdata)
    );

    coho_sample_fifo u_sample_fifo (
        .clk_fe(clk_fe),
        .gclk_fe(gclk_fe),
        .rst_fe_n(rst_fe_sync_n),
        .fifo_wr(fifo_wr),
        .fifo_wdata(fifo_wdata),
        .fifo_level(fifo_level),
        .core_reset_fe(core_reset_fe),
        .clk_core(clk_core),
        .rst_core_n(rst_core_sync_n),
        .fifo_pop(fifo_pop),
        .fifo_valid(fifo_valid),
        .fifo_data(fifo_data),
        .fe_reset_core(fe_reset_core)
    );

    coho_capture u_capture (
        .clk(gclk_cap),
        .rst_n(rst_core_sync_n),
        .clear(core_clear),
        .cap_start(cap_start),
        .cap_done(cap_done),
        .cap_fail(cap_fail),
        .cap_armed(cap_armed),
        .arm(arm),
        .fe_reset_core(fe_reset_core),
        .fifo_valid(fifo_valid),
        .fifo_data(fifo_data),
        .fifo_pop(fifo_pop),
        .smp0_men(cap_smp0_men),
        .smp0_wen(cap_smp0_wen),
        .smp0_ren(cap_smp0_ren),
        .smp0_addr(cap_smp0_addr),
        .smp0_wdata(cap_smp0_wdata),
        .smp0_bm(cap_smp0_bm),
        .smp1_men(cap_smp1_men),
        .smp1_wen(cap_smp1_wen),
        .smp1_ren(cap_smp1_ren),
        .smp1_addr(cap_smp1_addr),
        .smp1_wdata(cap_smp1_wdata),
        .smp1_bm(cap_smp1_bm)
    );

    // transform
    coho_fft_ctrl #(
        .LANES(LANES)
    ) u_fft_ctrl (
        .clk(gclk_xform),
        .rst_n(rst_core_sync_n),
        .clear(core_clear),
        .xf_start(xf_start),
        .xf_fit(xf_fit),
        .xf_rate(xf_rate),
        .xf_done(xf_done),
        .wrk_rd_men(xf_wrk_a_men),
        .wrk_rd_addr(xf_wrk_a_addr),
        .wrk_wr_men(xf_wrk_b_men),
        .wrk_wr_addr(xf_wrk_b_addr),
        .smp0_men(xf_smp0_men),
        .smp0_wen(xf_smp0_wen),
        .smp0_ren(xf_smp0_ren),
        .smp0_addr(xf_smp0_addr),
        .smp0_wdata(xf_smp0_wdata),
        .smp0_bm(xf_smp0_bm),
        .smp1_men(xf_smp1_men),
        .smp1_wen(xf_smp1_wen),
        .smp1_ren(xf_smp1_ren),
        .smp1_addr(xf_smp1_addr),
        .smp1_wdata(xf_smp1_wdata),
        .smp1_bm(xf_smp1_bm),
        .twd_men(xf_twd_men),
        .twd_wen(xf_twd_wen),
        .twd_ren(xf_twd_ren),
        .twd_addr(xf_twd_addr),
        .twd_wdata(xf_twd_wdata),
        .twd_bm(xf_twd_bm),
        .twd_rdata(twd_rdata),
        .csp_men(xf_csp_men),
        .csp_wen(xf_csp_wen),
        .csp_ren(xf_csp_ren),
        .csp_addr(xf_csp_addr),
        .csp_wdata(xf_csp_wdata),
        .csp_bm(xf_csp_bm),
        .csp_rdata(csp_rdata),
        .lag_shift(lag_shift),
        .lag_prime(lag_prime),
        .xb_src_lag(xb_src_lag),
        .xb_rd_sel(xb_rd_sel),
        .xb_wr_en(xb_wr_en),
        .xb_wr_sel(xb_wr_sel),
        .ln_fwd(ln_fwd),
        .ln_swap(ln_swap),
        .ln_conj(ln_conj),
        .ln_unit(ln_unit),
        .ln_halve(ln_halve),
        .ln_bypass(ln_bypass),
        .ln_coef(ln_coef),
        .mag_valid(mag_valid),
        .mag_first(mag_first),
        .mag_last(mag_last),
        .mag_index(mag_index),
        .mag_done(mag_done)
    );

    coho_lag_product #(
        .LANES(LANES)
    ) u_lag_product (
        .clk(gclk_xform),
        .lag(lag),
        .smp0_rdata(smp0_rdata),
        .smp1_rdata(smp1_rdata),
        .shift(lag_shift),
        .prime(lag_prime),
        .lag_y(lag_y)
    );

    coho_bank_xbar #(
        .LANES(LANES)
    ) u_bank_xbar (
        .clk(gclk_xform),
        .clear(core_clear),
        .src_lag(xb_src_lag),
        .rd_sel(xb_rd_sel),
        .wrk_rd_data(wrk_a_rdata),
        .lag_y(lag_y),
        .lane_in(lane_in),
        .lane_out(lane_out),
        .wr_en(xb_wr_en),
        .wr_sel(xb_wr_sel),
        .wrk_wr_data(xb_wrk_b_wdata)
    );

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            coho_lane u_lane (
                .clk(gclk_lane[lane]),
                .in_p(lane_in[64*lane+31:64*lane]),
                .in_q(lane_in[64*lane+63:64*lane+32]),
                .coef(ln_coef[32*lane+31:32*lane]),
                .fwd(ln_fwd),
                .swap(ln_swap),
                .conj(ln_conj),
                .unit(ln_unit),
                .halve(ln_halve),
                .bypass(ln_bypass),
                .out_i(lane_out[64*lane+31:64*lane]),
                .out_j(lane_out[64*lane+63:64*lane+32])
            );
        end
    endgenerate

    coho_magnitude u_magnitude (
        .clk(gclk_mag),
        .rst_n(rst_core_sync_n),
        .clear(core_clear),
        .xf_fit(xf_fit),
        .xf_first(xf_first),
        .xf_rate(xf_rate),
        .mag_valid(mag_valid),
        .mag_first(mag_first),
        .mag_last(mag_last),
        .mag_index(mag_index),
        .mag_i(lane_out[31:0]),
        .mag_j(lane_out[63:32]),
        .srf_men(mg_srf_men),
        .srf_wen(mg_srf_wen),
        .srf_ren(mg_srf_ren),
        .srf_addr(mg_srf_addr),
        .srf_wdata(mg_srf_wdata),
        .srf_bm(mg_srf_bm),
        .srf_rdata(srf_rdata),
        .mag_done(mag_done),
        .dop_bin(dop_bin),
        .dop_energy(dop_energy)
    );

    coho_peak_track u_peak_track (
        .clk(gclk_mag),
        .rst_n(rst_core_sync_n),
        .clear(core_clear),
        .pk_start(pk_start),
        .pk_done(pk_done),
        .pk_valid(pk_valid),
        .pk_phase(pk_phase),
        .pk_rate(pk_rate),
        .pk_energy(pk_energy),
        .srf_men(pk_srf_men),
        .srf_ren(pk_srf_ren),
        .srf_wen(pk_srf_wen),
        .srf_addr(pk_srf_addr),
        .srf_wdata(pk_srf_wdata),
        .srf_bm(pk_srf_bm),
        .srf_rdata(srf_rdata)
    );

    // fit
    coho_wipe u_wipe (
        .clk(gclk_fit),
        .rst_n(rst_core_sync_n),
        .clear(core_clear),
        .fit_start(fit_start),
        .fit_second(fit_second),
        .fit_offset(fit_offset),
        .fit_rate(fit_rate),
        .dop_bin(dop_bin),
        .smp0_men(wp_smp0_men),
        .smp0_wen(wp_smp0_wen),
        .smp0_ren(wp_smp0_ren),
        .smp0_addr(wp_smp0_addr),
        .smp0_wdata(wp_smp0_wdata),
        .smp0_bm(wp_smp0_bm),
        .smp0_rdata(smp0_rdata),
        .smp1_men(wp_smp1_men),
        .smp1_wen(wp_smp1_wen),
        .smp1_ren(wp_smp1_ren),
        .smp1_addr(wp_smp1_addr),
        .smp1_wdata(wp_smp1_wdata),
        .smp1_bm(wp_smp1_bm),
        .smp1_rdata(smp1_rdata),
        .chp_men(wp_chp_men),
        .chp_wen(wp_chp_wen),
        .chp_ren(wp_chp_ren),
        .chp_addr(wp_chp_addr),
        .chp_wdata(wp_chp_wdata),
        .chp_bm(wp_chp_bm),
        .chp_rdata(chp_rdata),
        .twd_men(wp_twd_men),
        .twd_wen(wp_twd_wen),
        .twd_ren(wp_twd_ren),
        .twd_addr(wp_twd_addr),
        .twd_wdata(wp_twd_wdata),
        .twd_bm(wp_twd_bm),
        .twd_rdata(twd_rdata),
        .wrk_b_men(wp_wrk_b_men),
        .wrk_b_addr(wp_wrk_b_addr),
        .wrk_b_wdata(wp_wrk_b_wdata),
        .wipe_done(wipe_done),
        .seg_valid(seg_valid),
        .seg_re(seg_re),
        .seg_im(seg_im)
    );

    coho_cordic u_cordic (
        .clk(gclk_fit),
        .rst_n(rst_core_sync_n),
        .seg_valid(seg_valid),
        .seg_re(seg_re),
        .seg_im(seg_im),
        .ang_valid(ang_valid),
        .ang(ang)
    );

    coho_slope_fit u_slope_fit (
        .clk(gclk_fit),
        .rst_n(rst_core_sync_n),
        .fit_start(fit_start),
        .wipe_done(wipe_done),
        .ang_valid(ang_valid),
        .ang(ang),
        .fit_done(fit_done),
        .fit_slope(fit_slope),
        .fit_theta0(fit_theta0)
    );

    // control
    coho_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .cmd_data(cmd_data),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .cap_start(cap_start),
        .cap_done(cap_done),
        .cap_fail(cap_fail),
        .xf_start(xf_start),
        .xf_fit(xf_fit),
        .xf_rate(xf_rate),
        .xf_first(xf_first),
        .xf_done(xf_done),
        .dop_bin(dop_bin),
        .dop_energy(dop_energy),
        .fit_start(fit_start),
        .fit_second(fit_second),
        .fit_offset(fit_offset),
        .fit_rate(fit_rate),
        .fit_done(fit_done),
        .fit_slope(fit_slope),
        .fit_theta0(fit_theta0),
        .pk_start(pk_start),
        .pk_done(pk_done),
        .pk_valid(pk_valid),
        .pk_phase(pk_phase),
        .pk_rate(pk_rate),
        .pk_energy(pk_energy),
        .en_lane(en_lane),
        .en_xform(en_xform),
        .en_cap(en_cap),
        .en_mag(en_mag),
        .en_fit(en_fit),
        .tab_req(tab_req),
        .tab_grant(tab_grant),
        .tab_busy(tab_busy),
        .busy(busy),
        .buf_full(buf_full)
    );

    coho_reg_if u_reg_if (
        .clk(clk_reg),
        .rst_n(rst_reg_sync_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .reg_ack(reg_ack),
        .reg_err(reg_err),
        .xreq(xreq),
        .xwe(xwe),
        .xaddr(xaddr),
        .xwdata(xwdata),
        .xack(xack),
        .xrdata(xrdata),
        .xerr(xerr)
    );

    coho_reg_bridge #(
        .LANES(LANES)
    ) u_reg_bridge (
        .clk(clk_core),
        .rst_n(rst_core_sync_n),
        .clear(core_clear),
        .scan_en(scan_en),
        .xreq(xreq),
        .xwe(xwe),
        .xaddr(xaddr),
        .xwdata(xwdata),
        .xack(xack),
        .xrdata(xrdata),
        .xerr(xerr),
        .tab_req(tab_req),
        .tab_grant(tab_grant),
        .tab_busy(tab_busy),
        .busy(busy),
        .buf_full(buf_full),
        .cap_armed(cap_armed),
        .lag(lag),
        .smp0_men(br_smp0_men),
        .smp0_wen(br_smp0_wen),
        .smp0_ren(br_smp0_ren),
        .smp0_addr(br_smp0_addr),
        .smp0_wdata(br_smp0_wdata),
        .smp0_bm(br_smp0_bm),
        .smp0_rdata(smp0_rdata),
        .smp1_men(br_smp1_men),
        .smp1_wen(br_smp1_wen),
        .smp1_ren(br_smp1_ren),
        .smp1_addr(br_smp1_addr),
        .smp1_wdata(br_smp1_wdata),
        .smp1_bm(br_smp1_bm),
        .smp1_rdata(smp1_rdata),
        .wrk_a_men(br_wrk_a_men),
        .wrk_a_addr(br_wrk_a_addr),
        .wrk_a_rdata(wrk_a_rdata),
        .wrk_b_men(br_wrk_b_men),
        .wrk_b_addr(br_wrk_b_addr),
        .wrk_b_wdata(br_wrk_b_wdata),
        .csp_men(br_csp_men),
        .csp_wen(br_csp_wen),
        .csp_ren(br_csp_ren),
        .csp_addr(br_csp_addr),
        .csp_wdata(br_csp_wdata),
        .csp_bm(br_csp_bm),
        .csp_rdata(csp_rdata),
        .srf_men(br_srf_men),
        .srf_wen(br_srf_wen),
        .srf_ren(br_srf_ren),
        .srf_addr(br_srf_addr),
        .srf_wdata(br_srf_wdata),
        .srf_bm(br_srf_bm),
        .srf_rdata(srf_rdata),
        .chp_men(br_chp_men),
        .chp_wen(br_chp_wen),
        .chp_ren(br_chp_ren),
        .chp_addr(br_chp_addr),
        .chp_wdata(br_chp_wdata),
        .chp_bm(br_chp_bm),
        .chp_rdata(chp_rdata),
        .twd_men(br_twd_men),
        .twd_wen(br_twd_wen),
        .twd_ren(br_twd_ren),
        .twd_addr(br_twd_addr),
        .twd_wdata(br_twd_wdata),
        .twd_bm(br_twd_bm),
        .twd_rdata(twd_rdata)
    );

endmodule
