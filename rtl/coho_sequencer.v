module coho_sequencer #(
    parameter LANES = 2
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire [47:0]      cmd_data,
    input  wire             cmd_valid,
    output reg              cmd_ready,
    output reg  [63:0]      res_data,
    output reg              res_valid,
    input  wire             res_ready,

    output reg              cap_start,
    input  wire             cap_done,
    input  wire             cap_fail,

    output reg              xf_start,
    output reg              xf_fit,
    output reg  [7:0]       xf_rate,
    output reg              xf_first,
    input  wire             xf_done,
    input  wire [9:0]       dop_bin,
    input  wire [30:0]      dop_energy,

    output reg              fit_start,
    output reg              fit_second,
    output wire [11:0]      fit_offset,
    output wire [23:0]      fit_rate,
    input  wire             fit_done,
    input  wire [15:0]      fit_slope,
    input  wire [15:0]      fit_theta0,

    output reg              pk_start,
    input  wire             pk_done,
    input  wire [7:0]       pk_valid,
    input  wire [79:0]      pk_phase,
    input  wire [63:0]      pk_rate,
    input  wire [191:0]     pk_energy,

    output wire [LANES-1:0] en_lane,
    output reg              en_xform,
    output reg              en_cap,
    output reg              en_mag,
    output reg              en_fit,

    input  wire             tab_req,
    output wire             tab_grant,
    input  wire             tab_busy,
    output wire             busy,
    output wire             buf_full
);

    localparam IDLE = 4'd0;
    localparam CAP_WARM = 4'd1;
    localparam CAP_RUN = 4'd2;
    localparam BIN_WARM = 4'd3;
    localparam BIN_RUN = 4'd4;
    localparam PEAK_WARM = 4'd5;
    localparam PEAK_RUN = 4'd6;
    localparam FIT1_WARM = 4'd7;
    localparam FIT1_RUN = 4'd8;
    localparam FXF_WARM = 4'd9;
    localparam FXF_RUN = 4'd10;
    localparam FIT2_WARM = 4'd11;
    localparam FIT2_RUN = 4'd12;
    localparam RESULT = 4'd13;

    localparam KIND_PEAK = 2'd0;
    localparam KIND_FIT = 2'd1;
    localparam KIND_ERROR = 2'd2;

    reg [47:0] pin_data;
    reg        pin_valid;
    reg [43:0] command;
    reg [3:0]  state;
    reg [1:0]  warm_count;
    reg [7:0]  bins_left;
    reg [1:0]  record_kind;
    reg [3:0]  error_code;
    reg [3:0]  records_left;
    reg [2:0]  record_rank;
    reg [63:0] stage_data;
    reg        stage_valid;
    reg        use_cap_d;
    reg        use_xform_d;
    reg        use_mag_d;
    reg        use_fit_d;
    reg        en_lane_q;

    wire       idle;
    wire       start;
    wire       start_safe;
    wire [3:0] opcode;
    wire [7:0] count;
    wire       use_cap;
    wire       use_xform;
    wire       use_mag;
    wire       use_fit;
    wire       stage_move;
    wire       stage_load;
    wire [63:0] peak_record;
    wire [63:0] fit_record;
    wire [63:0] error_record;

    // arbitration with the register bridge
    assign idle = (state == IDLE);
    assign start = pin_valid && idle && !tab_busy;
    assign tab_grant = idle && !start;
    assign busy = !idle;
    assign buf_full = pin_valid;

    // A command taken while cmd_ready is high is only seen a cycle later, so cmd_ready may stay high two cycles
    // running only when a command in the pin register is certain to start at the next edge.
    assign start_safe = idle && !start && !tab_busy && !tab_req;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_ready <= 1'b0;
            pin_valid <= 1'b0;
        end else begin
            cmd_ready <= start_safe || (!cmd_ready && !(pin_valid && !start));
            if (cmd_ready) begin
                pin_valid <= cmd_valid;
            end else if (start) begin
                pin_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (cmd_ready) begin
            pin_data <= cmd_data;
        end
    end

    // command decode
    assign opcode = pin_data[47:44];
    assign count = pin_data[15:8];

    assign fit_offset = command[11:0];
    assign fit_rate = command[35:12];

    // schedule
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            command <= 44'd0;
            warm_count <= 2'd0;
            bins_left <= 8'd0;
            record_kind <= KIND_ERROR;
            error_code <= 4'd0;
            records_left <= 4'd0;
            cap_start <= 1'b0;
            xf_start <= 1'b0;
            xf_fit <= 1'b0;
            xf_rate <= 8'd0;
            xf_first <= 1'b0;
            fit_start <= 1'b0;
            fit_second <= 1'b0;
            pk_start <= 1'b0;
        end else begin
            cap_start <= 1'b0;
            xf_start <= 1'b0;
            fit_start <= 1'b0;
            pk_start <= 1'b0;
            if (stage_load) begin
                records_left <= records_left - 4'd1;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        command <= pin_data[43:0];
                        warm_count <= 2'd2;
                        xf_fit <= (opcode == 4'd2);
                        fit_second <= 1'b0;
                        if (opcode == 4'd1 && count != 8'd0) begin
                            state <= CAP_WARM;
                        end else if (opcode == 4'd2) begin
                            state <= FIT1_WARM;
                        end else begin
                            record_kind <= KIND_ERROR;
                            error_code <= (opcode == 4'd1) ? 4'd2 : 4'd1;
                            records_left <= 4'd1;
                            state <= RESULT;
                        end
                    end
                end
                CAP_WARM: begin
                    warm_count <= warm_count - 2'd1;
                    if (warm_count == 2'd0) begin
                        cap_start <= 1'b1;
                        state <= CAP_RUN;
                    end
                end
                CAP_RUN: begin
                    if (cap_fail) begin
                        record_kind <= KIND_ERROR;
                        error_code <= 4'd3;
                        records_left <= 4'd1;
                        state <= RESULT;
                    end else if (cap_done) begin
                        xf_rate <= command[7:0];
                        bins_left <= command[15:8];
                        xf_first <= 1'b1;
                        warm_count <= 2'd2;
                        state <= BIN_WARM;
                    end
                end
                BIN_WARM: begin
                    warm_count <= warm_count - 2'd1;
                    if (warm_count == 2'd0) begin
                        xf_start <= 1'b1;
                        state <= BIN_RUN;
                    end
                end
                BIN_RUN: begin
                    if (xf_done) begin
                        xf_first <= 1'b0;
                        bins_left <= bins_left - 8'd1;
                        warm_count <= 2'd0;
                        if (bins_left == 8'd1) begin
                            state <= PEAK_WARM;
                        end else begin
                            xf_rate <= xf_rate + 8'd1;
                            state <= BIN_WARM;
                        end
                    end
                end
                PEAK_WARM: begin
                    pk_start <= 1'b1;
                    state <= PEAK_RUN;
                end
                PEAK_RUN: begin
                    if (pk_done) begin
                        record_kind <= KIND_PEAK;
                        records_left <= 4'd8;
                        state <= RESULT;
                    end
                end
                FIT1_WARM: begin
                    warm_count <= warm_count - 2'd1;
                    if (warm_count == 2'd0) begin
                        fit_start <= 1'b1;
                        state <= FIT1_RUN;
                    end
                end
                FIT1_RUN: begin
                    if (fit_done) begin
                        warm_count <= 2'd2;
                        state <= FXF_WARM;
                    end
                end
                FXF_WARM: begin
                    warm_count <= warm_count - 2'd1;
                    if (warm_count == 2'd0) begin
                        xf_start <= 1'b1;
                        state <= FXF_RUN;
                    end
                end
                FXF_RUN: begin
                    if (xf_done) begin
                        fit_second <= 1'b1;
                        state <= FIT2_WARM;
                    end
                end
                FIT2_WARM: begin
                    fit_start <= 1'b1;
                    state <= FIT2_RUN;
                end
                FIT2_RUN: begin
                    if (fit_done) begin
                        record_kind <= KIND_FIT;
                        records_left <= 4'd1;
                        state <= RESULT;
                    end
                end
                RESULT: begin
                    if (records_left == 4'd0 && !stage_valid && !res_valid) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // clock-gate enables
    // An enable rises one cycle after its group is entered and falls two cycles after the group is left, so with
    // the two-cycle warm-up every start pulse sees an open gate and every done pulse is followed by two edges.
    assign use_cap = (state == CAP_WARM) || (state == CAP_RUN);
    assign use_xform = (state == BIN_WARM) || (state == BIN_RUN) || (state == FXF_WARM) || (state == FXF_RUN);
    assign use_mag = use_xform || (state == PEAK_WARM) || (state == PEAK_RUN);
    assign use_fit = (state == FIT1_WARM) || (state == FIT1_RUN) || (state == FXF_WARM) || (state == FXF_RUN) ||
                     (state == FIT2_WARM) || (state == FIT2_RUN);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_cap_d <= 1'b0;
            use_xform_d <= 1'b0;
            use_mag_d <= 1'b0;
            use_fit_d <= 1'b0;
            en_cap <= 1'b0;
            en_xform <= 1'b0;
            en_lane_q <= 1'b0;
            en_mag <= 1'b0;
            en_fit <= 1'b0;
        end else begin
            use_cap_d <= use_cap;
            use_xform_d <= use_xform;
            use_mag_d <= use_mag;
            use_fit_d <= use_fit;
            en_cap <= use_cap || use_cap_d;
            en_xform <= use_xform || use_xform_d;
            en_lane_q <= use_xform || use_xform_d;
            en_mag <= use_mag || use_mag_d;
            en_fit <= use_fit || use_fit_d;
        end
    end

    assign en_lane = {LANES{en_lane_q}};

    // result records
    assign peak_record = {4'd1, command[43:40], record_rank, pk_valid[record_rank], pk_rate[8 * record_rank +: 8],
                          pk_phase[10 * record_rank +: 10], 10'd0, pk_energy[24 * record_rank +: 24]};
    assign fit_record = {4'd2, command[43:40], dop_bin, fit_slope, fit_theta0, dop_energy[30:17]};
    assign error_record = {4'd15, command[43:40], error_code, 52'd0};

    // staging register and pin register
    // res_ready loads only the res_valid flop, so the pin register reloads in the cycle after a transfer and a
    // record is sent at most every second cycle.
    assign stage_move = stage_valid && !res_valid;
    assign stage_load = (state == RESULT) && (records_left != 4'd0) && (!stage_valid || stage_move);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            record_rank <= 3'd0;
            res_valid <= 1'b0;
        end else begin
            if (stage_load) begin
                stage_valid <= 1'b1;
                record_rank <= record_rank + 3'd1;
            end else if (stage_move) begin
                stage_valid <= 1'b0;
            end
            if (state != RESULT) begin
                record_rank <= 3'd0;
            end
            if (res_valid) begin
                res_valid <= !res_ready;
            end else begin
                res_valid <= stage_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (stage_load) begin
            case (record_kind)
                KIND_PEAK: stage_data <= peak_record;
                KIND_FIT: stage_data <= fit_record;
                default: stage_data <= error_record;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= 64'd0;
        end else if (stage_move) begin
            res_data <= stage_data;
        end
    end

endmodule
