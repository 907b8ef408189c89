module coho_peak_track (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,

    input  wire         pk_start,
    output reg          pk_done,
    output reg  [7:0]   pk_valid,
    output reg  [79:0]  pk_phase,
    output reg  [63:0]  pk_rate,
    output reg  [191:0] pk_energy,

    output reg          srf_men,
    output reg          srf_ren,
    output wire         srf_wen,
    output reg  [8:0]   srf_addr,
    output wire [63:0]  srf_wdata,
    output wire [63:0]  srf_bm,
    input  wire [63:0]  srf_rdata
);

    // Each half of the surface is scanned on its own, words 511, 0, 1, ..., 511, 0, so that candidates arrive
    // in ascending code phase and an equal energy never displaces an earlier entry. The two boundary reads
    // take the other half of their word, which holds the circular neighbour.

    reg        scanning;
    reg        half;
    reg [9:0]  index;

    reg        tag_half;
    reg        tag_edge;
    reg        tag_last;
    reg [1:0]  pipe_valid;
    reg [1:0]  pipe_half;
    reg [1:0]  pipe_edge;
    reg [1:0]  pipe_last;
    reg [8:0]  pipe_addr_1;
    reg [8:0]  pipe_addr_2;

    reg [1:0]  window_valid;
    reg [1:0]  window_edge;
    reg        window_last;
    reg        center_half;
    reg [8:0]  center_addr;
    reg [8:0]  next_addr;
    reg [23:0] energy_0;
    reg [23:0] energy_1;
    reg [23:0] energy_2;
    reg [7:0]  rate_0;
    reg [7:0]  rate_1;
    reg        next_half;

    reg        candidate_valid;
    reg [7:0]  candidate_beats;
    reg        candidate_final;
    reg [23:0] candidate_energy;
    reg [7:0]  candidate_rate;
    reg [9:0]  candidate_phase;

    wire [31:0] own_word;
    wire [31:0] other_word;
    wire [31:0] chosen_word;
    wire        local_max;
    wire [7:0]  beats;
    integer     k;

    assign srf_wen = 1'b0;
    assign srf_wdata = 64'd0;
    assign srf_bm = 64'd0;

    // read sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning <= 1'b0;
            half <= 1'b0;
            index <= 10'd0;
            tag_half <= 1'b0;
            tag_edge <= 1'b0;
            tag_last <= 1'b0;
        end else begin
            tag_half <= half;
            tag_edge <= (index == 10'd0) || (index == 10'd513);
            tag_last <= half && (index == 10'd513);
            if (pk_start) begin
                scanning <= 1'b1;
                half <= 1'b0;
                index <= 10'd0;
            end else if (scanning) begin
                if (index == 10'd513) begin
                    index <= 10'd0;
                    half <= 1'b1;
                    scanning <= !half;
                end else begin
                    index <= index + 10'd1;
                end
            end
        end
    end

    // surface read, cleared at an edge because it drives the SRAM pins
    always @(posedge clk) begin
        if (clear) begin
            srf_men <= 1'b0;
            srf_ren <= 1'b0;
            srf_addr <= 9'd0;
        end else begin
            srf_men <= scanning;
            srf_ren <= scanning;
            srf_addr <= scanning ? (index[8:0] - 9'd1) : 9'd0;
        end
    end

    // align tags with the read data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= 2'b00;
        end else begin
            pipe_valid <= {pipe_valid[0], srf_ren};
        end
    end

    always @(posedge clk) begin
        pipe_half <= {pipe_half[0], tag_half};
        pipe_edge <= {pipe_edge[0], tag_edge};
        pipe_last <= {pipe_last[0], tag_last};
        pipe_addr_1 <= srf_addr;
        pipe_addr_2 <= pipe_addr_1;
    end

    // window of three neighbours
    assign own_word = pipe_half[1] ? srf_rdata[63:32] : srf_rdata[31:0];
    assign other_word = pipe_half[1] ? srf_rdata[31:0] : srf_rdata[63:32];
    assign chosen_word = pipe_edge[1] ? other_word : own_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 2'b00;
            window_last <= 1'b0;
        end else begin
            window_valid <= {window_valid[0], pipe_valid[1]};
            window_last <= pipe_valid[1] && pipe_last[1];
        end
    end

    always @(posedge clk) begin
        window_edge <= {window_edge[0], pipe_edge[1]};
        energy_0 <= chosen_word[23:0];
        energy_1 <= energy_0;
        energy_2 <= energy_1;
        rate_0 <= chosen_word[31:24];
        rate_1 <= rate_0;
        next_addr <= pipe_addr_2;
        next_half <= pipe_half[1];
        center_addr <= next_addr;
        center_half <= next_half;
    end

    // local maximum test and compare with every entry
    // Two local maxima are at least two bins apart, so the compare is registered and the entries are updated
    // one cycle later, before the next candidate compares.
    assign local_max = (energy_1 > energy_2) && (energy_1 >= energy_0);

    genvar rank;
    generate
        for (rank = 0; rank < 8; rank = rank + 1) begin : g_beats
            assign beats[rank] = !pk_valid[rank] || (energy_1 > pk_energy[24 * rank +: 24]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_final <= 1'b0;
        end else begin
            candidate_valid <= window_valid[1] && !window_edge[1] && local_max;
            candidate_final <= window_last;
        end
    end

    always @(posedge clk) begin
        candidate_beats <= beats;
        candidate_energy <= energy_1;
        candidate_rate <= rate_1;
        candidate_phase <= {center_half, center_addr};
    end


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_valid <= 8'd0;
            pk_phase <= 80'd0;
            pk_rate <= 64'd0;
            pk_energy <= 192'd0;
        end else if (pk_start) begin
            pk_valid <= 8'd0;
            pk_phase <= 80'd0;
            pk_rate <= 64'd0;
            pk_energy <= 192'd0;
        end else if (candidate_valid) begin
            // sorted insert, each entry takes its upper neighbour, the candidate or itself
            if (candidate_beats[0]) begin
                pk_valid[0] <= 1'b1;
                pk_phase[9:0] <= candidate_phase;
                pk_rate[7:0] <= candidate_rate;
                pk_energy[23:0] <= candidate_energy;
            end
            for (k = 1; k < 8; k = k + 1) begin
                if (candidate_beats[k - 1]) begin
                    pk_valid[k] <= pk_valid[k - 1];
                    pk_phase[10 * k +: 10] <= pk_phase[10 * (k - 1) +: 10];
                    pk_rate[8 * k +: 8] <= pk_rate[8 * (k - 1) +: 8];
                    pk_energy[24 * k +: 24] <= pk_energy[24 * (k - 1) +: 24];
                end else if (candidate_beats[k]) begin
                    pk_valid[k] <= 1'b1;
                    pk_phase[10 * k +: 10] <= candidate_phase;
                    pk_rate[8 * k +: 8] <= candidate_rate;
                    pk_energy[24 * k +: 24] <= candidate_energy;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pk_done <= 1'b0;
        end else begin
            pk_done <= candidate_final;
        end
    end

endmodule
