module coho_reg_bridge #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         scan_en,

    input  wire         xreq,
    input  wire         xwe,
    input  wire [13:0]  xaddr,
    input  wire [31:0]  xwdata,
    output reg          xack,
    output reg  [31:0]  xrdata,
    output reg          xerr,

    output reg          tab_req,
    input  wire         tab_grant,
    output reg          tab_busy,
    input  wire         busy,
    input  wire         buf_full,
    input  wire         cap_armed,
    output reg  [4:0]   lag,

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

    output wire [3:0]   wrk_a_men,
    output wire [31:0]  wrk_a_addr,
    input  wire [127:0] wrk_a_rdata,
    output wire [3:0]   wrk_b_men,
    output wire [31:0]  wrk_b_addr,
    output wire [127:0] wrk_b_wdata,

    output wire         csp_men,
    output wire         csp_wen,
    output wire         csp_ren,
    output wire [8:0]   csp_addr,
    output wire [63:0]  csp_wdata,
    output wire [63:0]  csp_bm,
    input  wire [63:0]  csp_rdata,

    output wire         srf_men,
    output wire         srf_wen,
    output wire         srf_ren,
    output wire [8:0]   srf_addr,
    output wire [63:0]  srf_wdata,
    output wire [63:0]  srf_bm,
    input  wire [63:0]  srf_rdata,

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
    input  wire [63:0]  twd_rdata
);

    localparam IDLE = 3'd0;
    localparam DECODE = 3'd1;
    localparam LOAD = 3'd2;
    localparam ACCESS = 3'd3;
    localparam WAIT = 3'd4;
    localparam FETCH = 3'd5;
    localparam CLOSE = 3'd6;
    localparam GATHER = 3'd7;

    // memory select bits
    localparam SMP0 = 0;
    localparam SMP1 = 1;
    localparam WRK0 = 2;
    localparam CSP = 6;
    localparam SRF = 7;
    localparam CHP = 8;
    localparam TWD = 9;

    reg  [2:0]  state;
    reg         en_tab;
    reg  [9:0]  select_q;
    reg         id_q;
    reg         lag_q;
    reg         status_q;
    reg         unmapped_q;
    reg         write_q;
    reg         half_q;

    reg  [9:0]  tab_select;
    reg         tab_write;
    reg         tab_half;
    reg  [8:0]  tab_addr;
    reg  [31:0] tab_wdata;

    wire        req_sync;
    wire        gclk_tab;
    wire [9:0]  hit;
    wire        hit_id;
    wire        hit_lag;
    wire        hit_status;
    wire        table_hit;
    wire        lag_value_ok;
    wire        refuse;
    wire [31:0] id_word;
    wire [31:0] status_word;
    wire [31:0] read_word;
    reg  [31:0] west_q;
    reg  [31:0] middle_q;
    reg  [31:0] north_q;
    reg  [31:0] south_q;
    wire [9:0]  rd;
    wire [9:0]  wr;
    wire [63:0] low_mask;
    wire [63:0] high_mask;
    wire [63:0] wide_wdata;

    // no reset: the sequence registers that it feeds are cleared at an edge, and it follows xreq during a reset
    coho_sync #(.WIDTH(1)) u_req_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(xreq),
        .q(req_sync)
    );

    coho_clock_gate u_tab_gate (
        .clk(clk),
        .rst_n(1'b1),
        .clear(clear),
        .enable(en_tab),
        .scan_en(scan_en),
        .gclk(gclk_tab)
    );

    // address decode
    assign hit_id = (xaddr == 14'h0000);
    assign hit_lag = (xaddr == 14'h0001);
    assign hit_status = (xaddr == 14'h0002);
    assign hit[SMP0] = (xaddr[13:9] == 5'b00010);
    assign hit[SMP1] = (xaddr[13:9] == 5'b00011);
    assign hit[WRK0] = (xaddr[13:8] == 6'b001000);
    assign hit[WRK0 + 1] = (xaddr[13:8] == 6'b001001);
    assign hit[WRK0 + 2] = (xaddr[13:8] == 6'b001010);
    assign hit[WRK0 + 3] = (xaddr[13:8] == 6'b001011);
    assign hit[CSP] = (xaddr[13:10] == 4'b0100);
    assign hit[SRF] = (xaddr[13:10] == 4'b0101);
    assign hit[CHP] = (xaddr[13:7] == 7'b0110000);
    assign hit[TWD] = (xaddr[13:9] == 5'b01110);

    assign table_hit = lag_q || (select_q != 10'd0);
    assign lag_value_ok = (xwdata >= 32'd1) && (xwdata <= 32'd16);
    assign refuse = unmapped_q || (write_q && (id_q || status_q)) || (table_hit && !tab_grant) ||
                    (lag_q && write_q && !lag_value_ok);

    assign id_word = {16'hC0AC, 8'd1, LANES[7:0]};
    assign status_word = {29'd0, cap_armed, buf_full, busy};

    // read data select, gathered by floorplan region first because the read registers sit across the die
    // The table path clock runs from LOAD to past GATHER, so it also clocks these registers in FETCH.
    always @(posedge gclk_tab) begin
        if (state == FETCH) begin
            west_q <= ({32{select_q[SMP0]}} & smp0_rdata) |
                      ({32{select_q[SMP1]}} & smp1_rdata) |
                      ({32{select_q[CHP]}} & (half_q ? chp_rdata[63:32] : chp_rdata[31:0]));
            middle_q <= ({32{select_q[WRK0]}} & wrk_a_rdata[31:0]) |
                        ({32{select_q[WRK0 + 1]}} & wrk_a_rdata[63:32]) |
                        ({32{select_q[WRK0 + 2]}} & wrk_a_rdata[95:64]) |
                        ({32{select_q[WRK0 + 3]}} & wrk_a_rdata[127:96]);
            north_q <= ({32{select_q[CSP]}} & (half_q ? csp_rdata[63:32] : csp_rdata[31:0])) |
                       ({32{select_q[TWD]}} & (half_q ? twd_rdata[63:32] : twd_rdata[31:0]));
            south_q <= {32{select_q[SRF]}} & (half_q ? srf_rdata[63:32] : srf_rdata[31:0]);
        end
    end

    assign read_word = west_q | middle_q | north_q | south_q;

    // access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xack <= 1'b0;
            tab_req <= 1'b0;
            tab_busy <= 1'b0;
            en_tab <= 1'b0;
            lag <= 5'd1;
            id_q <= 1'b0;
            lag_q <= 1'b0;
            status_q <= 1'b0;
            unmapped_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_sync) begin
                        id_q <= hit_id;
                        lag_q <= hit_lag;
                        status_q <= hit_status;
                        unmapped_q <= !(hit_id || hit_lag || hit_status || (hit != 10'd0));
                        tab_req <= hit_lag || (hit != 10'd0);
                        en_tab <= (hit != 10'd0);
                    end
                end
                DECODE: begin
                    tab_req <= 1'b0;
                    if (refuse || select_q == 10'd0) begin
                        en_tab <= 1'b0;
                        xack <= 1'b1;
                    end else begin
                        tab_busy <= 1'b1;
                    end
                    if (!refuse && lag_q && write_q) begin
                        lag <= xwdata[4:0];
                    end
                end
                GATHER: begin
                    tab_busy <= 1'b0;
                    en_tab <= 1'b0;
                    xack <= 1'b1;
                end
                CLOSE: begin
                    if (!req_sync) begin
                        xack <= 1'b0;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // The state and the fields that the table path loads are cleared at an edge by the synchronous clear, never by
    // the reset itself, so the table path loads either a whole request or none.
    always @(posedge clk) begin
        if (clear) begin
            state <= IDLE;
            select_q <= 10'd0;
            write_q <= 1'b0;
            half_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_sync) begin
                        select_q <= hit;
                        write_q <= xwe;
                        half_q <= xaddr[0];
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (refuse || select_q == 10'd0) begin
                        state <= CLOSE;
                    end else begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    state <= ACCESS;
                end
                ACCESS: begin
                    state <= WAIT;
                end
                WAIT: begin
                    state <= FETCH;
                end
                FETCH: begin
                    state <= GATHER;
                end
                GATHER: begin
                    state <= CLOSE;
                end
                default: begin
                    if (!req_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // response data, held with xack
    always @(posedge clk) begin
        if (state == DECODE) begin
            xerr <= refuse;
            if (refuse || write_q) begin
                xrdata <= 32'd0;
            end else if (id_q) begin
                xrdata <= id_word;
            end else if (status_q) begin
                xrdata <= status_word;
            end else begin
                xrdata <= {27'd0, lag};
            end
        end else if (state == GATHER) begin
            xerr <= 1'b0;
            xrdata <= write_q ? 32'd0 : read_word;
        end
    end

    // table path, loaded for one cycle and zero otherwise
    // It drives the SRAM pins through gates alone, so it is cleared at an edge and never by the reset itself.
    always @(posedge gclk_tab) begin
        if (clear) begin
            tab_select <= 10'd0;
            tab_write <= 1'b0;
            tab_half <= 1'b0;
            tab_addr <= 9'd0;
            tab_wdata <= 32'd0;
        end else if (state == LOAD) begin
            tab_select <= select_q;
            tab_write <= write_q;
            tab_half <= half_q;
            tab_addr <= (select_q[CSP] || select_q[SRF] || select_q[CHP] || select_q[TWD]) ? xaddr[9:1] :
                        xaddr[8:0];
            tab_wdata <= xwdata;
        end else begin
            tab_select <= 10'd0;
            tab_write <= 1'b0;
            tab_half <= 1'b0;
            tab_addr <= 9'd0;
            tab_wdata <= 32'd0;
        end
    end

    // request buses
    assign rd = tab_select & {10{!tab_write}};
    assign wr = tab_select & {10{tab_write}};
    assign low_mask = {32'd0, 32'hffffffff};
    assign high_mask = {32'hffffffff, 32'd0};
    assign wide_wdata = {tab_wdata, tab_wdata};

    assign smp0_men = tab_select[SMP0];
    assign smp0_wen = wr[SMP0];
    assign smp0_ren = rd[SMP0];
    assign smp0_addr = {9{tab_select[SMP0]}} & tab_addr;
    assign smp0_wdata = {32{wr[SMP0]}} & tab_wdata;
    assign smp0_bm = {32{wr[SMP0]}};

    assign smp1_men = tab_select[SMP1];
    assign smp1_wen = wr[SMP1];
    assign smp1_ren = rd[SMP1];
    assign smp1_addr = {9{tab_select[SMP1]}} & tab_addr;
    assign smp1_wdata = {32{wr[SMP1]}} & tab_wdata;
    assign smp1_bm = {32{wr[SMP1]}};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_wrk
            assign wrk_a_men[bank] = rd[WRK0 + bank];
            assign wrk_a_addr[8 * bank +: 8] = {8{rd[WRK0 + bank]}} & tab_addr[7:0];
            assign wrk_b_men[bank] = wr[WRK0 + bank];
            assign wrk_b_addr[8 * bank +: 8] = {8{wr[WRK0 + bank]}} & tab_addr[7:0];
            assign wrk_b_wdata[32 * bank +: 32] = {32{wr[WRK0 + bank]}} & tab_wdata;
        end
    endgenerate

    assign csp_men = tab_select[CSP];
    assign csp_wen = wr[CSP];
    assign csp_ren = rd[CSP];
    assign csp_addr = {9{tab_select[CSP]}} & tab_addr;
    assign csp_wdata = {64{wr[CSP]}} & wide_wdata;
    assign csp_bm = {64{wr[CSP]}} & (tab_half ? high_mask : low_mask);

    assign srf_men = tab_select[SRF];
    assign srf_wen = wr[SRF];
    assign srf_ren = rd[SRF];
    assign srf_addr = {9{tab_select[SRF]}} & tab_addr;
    assign srf_wdata = {64{wr[SRF]}} & wide_wdata;
    assign srf_bm = {64{wr[SRF]}} & (tab_half ? high_mask : low_mask);

    assign chp_men = tab_select[CHP];
    assign chp_wen = wr[CHP];
    assign chp_ren = rd[CHP];
    assign chp_addr = {6{tab_select[CHP]}} & tab_addr[5:0];
    assign chp_wdata = {64{wr[CHP]}} & wide_wdata;
    assign chp_bm = {64{wr[CHP]}} & (tab_half ? high_mask : low_mask);

    assign twd_men = tab_select[TWD];
    assign twd_wen = wr[TWD];
    assign twd_ren = rd[TWD];
    assign twd_addr = {8{tab_select[TWD]}} & tab_addr[7:0];
    assign twd_wdata = {64{wr[TWD]}} & wide_wdata;
    assign twd_bm = {64{wr[TWD]}} & (tab_half ? high_mask : low_mask);

endmodule
