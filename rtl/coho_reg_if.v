module coho_reg_if (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [13:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,
    output reg         reg_err,

    output reg         xreq,
    output reg         xwe,
    output reg  [13:0] xaddr,
    output reg  [31:0] xwdata,
    input  wire        xack,
    input  wire [31:0] xrdata,
    input  wire        xerr
);

    localparam IDLE = 2'd0;
    localparam REQUEST = 2'd1;
    localparam ACKNOWLEDGE = 2'd2;
    localparam CLOSE = 2'd3;

    reg        req_q;
    reg        we_q;
    reg [13:0] addr_q;
    reg [31:0] wdata_q;
    reg [1:0]  state;
    reg [1:0]  settle;
    wire       ack_sync;
    wire       launch;

    // pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
        end else begin
            req_q <= reg_req;
        end
    end

    always @(posedge clk) begin
        we_q <= reg_we;
        addr_q <= reg_addr;
        wdata_q <= reg_wdata;
    end

    coho_sync #(.WIDTH(1)) u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(xack),
        .q(ack_sync)
    );

    // The acknowledge synchronizer reads low for two cycles after a reset, whatever the core drives, so no
    // request is launched until it has followed xack for two cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign launch = (state == IDLE) && settle[1] && req_q && !ack_sync;

    // four-phase sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            xreq <= 1'b0;
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        xreq <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (ack_sync) begin
                        reg_rdata <= xrdata;
                        reg_err <= xerr;
                        reg_ack <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end
                end
                ACKNOWLEDGE: begin
                    if (!req_q) begin
                        xreq <= 1'b0;
                        state <= CLOSE;
                    end
                end
                default: begin
                    if (!ack_sync) begin
                        reg_ack <= 1'b0;
                        reg_err <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The crossing data has no reset, so a register reset cannot change it while the core still uses it.
    always @(posedge clk) begin
        if (launch) begin
            xwe <= we_q;
            xaddr <= addr_q;
            xwdata <= wdata_q;
        end
    end

endmodule
